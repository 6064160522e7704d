ft-04: flat timing of bg-06 and dc-05, after the rebudget
=========================================================

``make flat-timing`` (``FLAT_THREADS=2``) on the final netlists and parasitics of bg-06 (the partition on the new port
budget) and dc-05 (the top rebuilt on bg-06's views), every endpoint timed in every mode (0 unconstrained in each).
Tables: ``flat/ft-04/``. A first try on bg-06 with dc-04's top stopped at its budget columns, because the script
parsed the old single input and output budget out of the interface file; it now evaluates the interface file in a
safe interpreter whose delay commands only record their values, and reads each group's budget from there.

Each copy's worst slack per port group in func mode, in ps, before (ft-03: bg-05 in dc-04) and after (ft-04):

Setup at SS::

    group    u_group0         u_group1         u_group2         u_group3
    inside    16.6 / 15.9      16.6 / 15.9      16.6 / 15.9      16.6 / 15.9
    in_*     667.8 / 508.3    362.5 / 301.7    631.9 / 507.3    370.4 / 238.2
    pix_*    298.8 / 291.5    263.1 / 232.3    298.7 / 284.4    235.3 / 233.3
    est_*    544.6 / 352.6    550.4 / 299.7    557.8 / 357.4    565.7 / 355.0
    cfg_*    431.0 / 469.8    473.5 / 508.2    303.9 / 322.9    398.0 / 423.4
    rst_n    709.7 / 527.9    628.0 / 520.2    733.8 / 552.6    627.4 / 446.9
    scan_*   -88.5 / -124.1   123.8 / 31.0     -45.4 / -164.6   140.8 / 77.1

Hold at FF::

    group    u_group0         u_group1         u_group2         u_group3
    inside     2.7 / 4.4        2.7 / 4.4        2.7 / 4.4        2.7 / 4.4
    in_*     -10.8 / 59.6      72.5 / 105.5      0.4 / 72.0      62.3 / 92.2
    pix_*     21.1 / 29.4      59.4 / 80.9      15.4 / 14.3      50.3 / 83.5
    est_*     22.4 / 53.4      33.6 / 79.1      27.2 / 52.8     -17.6 / 51.1
    cfg_*    -16.5 / 45.0      18.7 / 56.8     -11.0 / 53.7      32.3 / 97.8
    rst_n     -0.5 / 76.0      26.9 / 65.9     -11.2 / 65.2      46.1 / 112.7
    scan_*    92.6 / 140.5     -0.9 / 26.0      77.3 / 132.6     -6.1 / 28.4

Every boundary group now meets hold at FF in every copy (ft-03: six misses down to -17.6 ps), and inside each copy
hold is +4.4 ps at FF and setup +15.9 ps at SS. The positive minimum delays that the budget takes as promises of the
top hold in every copy. Setup through the boundaries lost 60 to 250 ps of its excess, which the new budget hands to
the partition, and stays positive everywhere but the south copies' scan inputs in func mode (-124.1 and -164.6 ps
at SS), which got worse.

The design's worst paths are the top's own scan inputs::

    flat_timing: slow corner, func mode
    worst setup -164.6 ps, scan_in[31] -> u_group2/u_pixel_output.entry_data_0[22]$_DFF_P_/SI
    worst hold  -107.8 ps, scan_in[7] -> u_pipeline3/cfg_wdata_1[18]$_DFF_P_/SI
    flat_timing: fast corner, func mode
    worst setup -23.6 ps, scan_in[31] -> u_group2/u_pixel_output.entry_data_0[22]$_DFF_P_/SI
    worst hold  -71.4 ps, scan_in[7] -> u_pipeline3/cfg_wdata_1[18]$_DFF_P_/SI
    flat_timing: slow corner, shift mode
    worst hold  -99.8 ps, scan_in[7] -> u_pipeline3/cfg_wdata_1[18]$_DFF_P_/SI
    flat_timing: fast corner, shift mode
    worst hold  -64.4 ps, scan_in[7] -> u_pipeline3/cfg_wdata_1[18]$_DFF_P_/SI

These are the same misses that dc-05's own sign-off shows (its record), so they are the top's to repair; their causes
were not read in this pass.

The budget table of this run (``flat/ft-04/budget.tsv``) holds every port group of every copy within the new budget
but two: ``scan_enable`` in shift mode, where the top takes 2,213 to 2,477 ps at SS against the 2,000 ps that the
budget leaves it (the partition's side has over 1.6 ns to spare, so shift timing passes), and ``cfg_rdata`` of
``u_group0`` at FF, whose measured minimum is 39.9 ps against the 40 ps that the budget takes as a promise of the top.
Not checked: flat slew and capacitance.
