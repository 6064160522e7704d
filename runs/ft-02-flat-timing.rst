ft-02: flat timing of bg-05 and dc-04
======================================

``make flat-timing`` (``scripts/flat_timing.sh`` and ``flat_timing.tcl``) in the clean-checkout clone of runs bg-05
and dc-04, on their final netlists and parasitics: the top's ``6_final.v`` and ``6_final.spef``, and the
partition's, read once for each of the four copies under its instance path; one OpenSTA session a corner and mode,
4 threads, the two corners side by side, 2:14 to 3:38 a session, beside the top's sign-off run. Each session linked
269,814 cells and found no net without parasitics; 4,984 drivers that drive nothing (clock tree dummy loads, a few
dead buffers) have none and are not counted. Tables: ``flat/ft-02/`` (written by ``scripts/flat_timing.tcl``);
ft-01's are in ``flat/ft-01/``.

Each of the four contexts' worst setup and hold slack, in ps, through the partition's pins of each port group (in
the partition's own frame) and inside it. Shift mode leaves 65,551 endpoints unconstrained, as in ft-01 (OpenSTA
passes no clock edge through a clock gate whose test enable is held at 1; sign-off times them).

::

    flat_timing: slow corner, func mode
    worst setup -88.5 ps, scan_in[12] -> u_group0/request_data[10]$_DFF_P_/SI
    worst hold  -28.4 ps, scan_in[3] -> u_mosaic_assembler/record[1].low[30]$_DFFE_PP_/SI
    setup/hold u_group0          u_group1          u_group2          u_group3
    inside    16.6/18.8         16.6/18.8         16.6/18.8         16.6/18.8
    in_*      667.8/12.1        362.5/161.8       631.9/30.5        370.4/157.9
    pix_*     298.8/41.2        263.1/73.0        298.7/42.2        235.3/64.2
    est_*     544.6/63.7        550.4/57.5        557.8/71.0        565.7/5.6
    cfg_*     431.0/-8.0        473.5/86.1        303.9/1.1         398.0/92.3
    rst_n     709.7/24.2        628.0/99.5        733.8/-1.4        627.4/98.5
    scan_*    -88.5/103.5       123.8/24.3        -45.4/113.1       140.8/22.4
    flat_timing: fast corner, func mode
    worst setup 45.9 ps, scan_in[12] -> u_group0/request_data[10]$_DFF_P_/SI
    worst hold  -17.6 ps, u_group3/u_estimate_output.entry_data_0[16]$_DFF_P_/QN -> u_mosaic_assembler/record[3].in_data[16]$_DFF_P_/D
    setup/hold u_group0          u_group1          u_group2          u_group3
    inside    432.3/2.7         432.3/2.7         432.3/2.7         432.3/2.7
    in_*      799.5/-10.8       566.2/72.5        777.2/0.4         581.2/62.3
    pix_*     586.5/21.1        538.7/59.4        589.9/15.4        527.4/50.3
    est_*     728.9/22.4        703.3/33.6        737.4/27.2        739.1/-17.6
    cfg_*     672.8/-16.5       677.3/18.7        601.5/-11.0       632.8/32.3
    rst_n     832.5/-0.5        800.8/26.9        842.9/-11.2       776.4/46.1
    scan_*    45.9/92.6         261.5/-0.9        79.7/77.3         274.5/-6.1
    flat_timing: slow corner, shift mode
    worst setup 2232.8 ps, rst_n -> u_packer2/word_index[8]$_SDFFE_PP0P_/D
    worst hold  -17.2 ps, scan_in[3] -> u_mosaic_assembler/record[1].low[30]$_DFFE_PP_/SI
    flat_timing: fast corner, shift mode
    worst setup 2546.6 ps, rst_n -> u_register_bank/beamlet[17].u_first_gate/u_cell/ENA
    worst hold  -16.5 ps, u_pipeline0/cfg_addr_2[1]$_DFF_P_/QN -> u_group0/request_addr[1]$_DFF_P_/D
    flat_timing: slow corner, capture mode
    worst setup 2239.0 ps, rst_n -> u_packer2/word_index[8]$_SDFFE_PP0P_/D
    worst hold  -28.4 ps, scan_in[3] -> u_mosaic_assembler/record[1].low[30]$_DFFE_PP_/SI
    flat_timing: fast corner, capture mode
    worst setup 2552.3 ps, rst_n -> u_register_bank/beamlet[17].u_first_gate/u_cell/ENA
    worst hold  -17.6 ps, u_group3/u_estimate_output.entry_data_0[16]$_DFF_P_/QN -> u_mosaic_assembler/record[3].in_data[16]$_DFF_P_/D

Read against ft-01 and the levels' own runs:

- Inside the partition, hold is +18.8 ps at SS and +2.7 ps at FF in every copy (ft-01: -22.8 and -84.7 ps). The
  misses that bg-05 shows alone, at its input registers, do not appear here: in the flat design the inputs come from
  the top's registers through real paths, not from the budget's earliest arrival.
- Boundary hold at FF: -10.8 ps at ``u_group0``'s stream input, -16.5 and -11.0 ps at the south copies'
  configuration inputs, -11.2 ps at ``u_group2``'s reset, -17.6 ps from ``u_group3``'s estimate output into the
  assembler, and -6.1 ps at ``u_group3``'s scan inputs. The top's sign-off run, which reads the partitions through
  their views, shows only one of them, -5.6 ps at FF at ``u_group0``'s configuration input (dc-04); they are the
  figures for the rebudget.
- Setup: only the south copies' scan inputs miss in func mode (-88.5 and -45.4 ps at SS; ft-01: -38.2 and -14.0); the cause
  of the change has not been read yet. Shift mode, where the scan inputs are timed at the test
  period, meets setup by more than 2.2 ns.
