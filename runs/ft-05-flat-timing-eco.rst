ft-05: flat timing of bg-06 and dc-07
=====================================

``make flat-timing`` (``FLAT_THREADS=2``) on the final netlists and parasitics of bg-06 and dc-07 (the top after its
two ECO rounds), every endpoint timed in every mode (0 unconstrained in each). Tables: ``flat/ft-05/``. The top's
func constraints now give the scan inputs a second cycle for setup (dc-07), so their func setup is read against 2 ns.

Each copy's worst slack per port group in func mode, in ps, ft-04 (bg-06 in dc-05) and ft-05:

Setup at SS::

    group    u_group0         u_group1         u_group2         u_group3
    inside    15.9 / 15.9      15.9 / 15.9      15.9 / 15.9      15.9 / 15.9
    in_*     508.3 / 501.2    301.7 / 280.1    507.3 / 506.9    238.2 / 248.9
    pix_*    291.5 / 291.6    232.3 / 254.3    284.4 / 286.1    233.3 / 230.5
    est_*    352.6 / 352.2    299.7 / 313.3    357.4 / 358.3    355.0 / 357.0
    cfg_*    469.8 / 439.3    508.2 / 501.1    322.9 / 322.9    423.4 / 390.9
    rst_n    527.9 / 526.5    520.2 / 520.7    552.6 / 551.1    446.9 / 452.8
    scan_*  -124.1 / 59.1      31.0 / 282.7   -164.6 / 88.1      77.1 / 293.3

Hold at FF::

    group    u_group0         u_group1         u_group2         u_group3
    inside     4.4 / 4.4        4.4 / 4.4        4.4 / 4.4        4.4 / 4.4
    in_*      59.6 / 59.7     105.5 / 117.3     72.0 / 72.1      92.2 / 89.6
    pix_*     29.4 / 29.9      80.9 / 90.2      14.3 / 14.7      83.5 / 84.2
    est_*     53.4 / 53.7      79.1 / 70.8      52.8 / 54.1      51.1 / 49.4
    cfg_*     45.0 / 48.5      56.8 / 57.3      53.7 / 53.9      97.8 / 99.8

The design's worst setup is +15.9 ps at SS (inside ``u_group0``) and its worst hold +3.6 ps at FF, from ``u_packer3``
into a row-buffer memory's data pin; shift mode's worst hold is the same path. The budget check finds every copy
within its partition budget but one: ``u_group0``'s ``cfg_*`` output minimum at FF is 38.6 ps (``cfg_rdata[2]``)
against the 40 ps that the top promises. The hold check on those paths meets with 48.5 ps, so only the promise is
short; it stays listed. ``scan_enable`` fits the partitions' 2,000 ps in shift (up to 1,930.1 ps at SS into
``u_group2``), which ft-04 did not.
