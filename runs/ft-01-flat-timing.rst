ft-01: flat timing of both levels before the rebudget
=====================================================

``make flat-timing`` (``scripts/flat_timing.sh`` and ``flat_timing.tcl``) on the final netlists and parasitics of
dc-03 and bg-04: the top's ``6_final.v`` and ``6_final.spef``, and the partition's, read once for each of the four
copies under its instance path; one OpenSTA session a corner and mode, 4 threads, the two corners side by side, 2:30
to 3:10 a session. Each session linked 275,017 cells and found no net without parasitics; 4,949 drivers that drive
nothing (clock tree dummy loads, a few dead buffers) have none and are not counted.

These are the figures before the rebudget: each of the four contexts' worst setup and hold slack, in ps, through
the partition's pins of each port group (in the partition's own frame: stream input ``in_*``, pixel output
``pix_*``, estimate output ``est_*``, configuration ``cfg_*``, reset ``rst_n``, test ``scan_*``), and inside it.
Shift mode leaves 65,551 endpoints unconstrained: OpenSTA passes no clock edge through a clock gate whose test
enable is held at 1, so its rows cover only the ungated registers (sign-off times them).

::

    scripts/flat_timing.sh fast
    flat_timing: slow corner, func mode
    worst setup -38.2 ps, scan_in[9] -> u_group0/stream_data[19]$_DFF_P_/SI
    worst hold  -31.0 ps, scan_in[5] -> u_pipeline3/cfg_wdata_1[26]$_DFF_P_/SI
    0 unconstrained endpoints
    setup/hold u_group0          u_group1          u_group2          u_group3          
    inside    2.2/-22.8         2.7/-22.8         2.1/-22.8         2.7/-22.8         
    in_*      622.7/47.3        344.9/149.3       618.6/46.8        378.6/176.2       
    pix_*     334.5/34.8        280.0/73.2        297.4/45.0        187.8/115.7       
    est_*     567.7/26.2        541.5/18.5        575.6/25.5        545.2/4.3         
    cfg_*     443.5/45.5        485.1/84.7        312.9/26.3        395.0/94.8        
    rst_n     608.9/116.5       647.9/78.5        703.3/25.4        611.9/114.0       
    scan_*    -38.2/105.9       113.7/31.6        -14.0/100.1       157.9/28.0        
    flat_timing: fast corner, func mode
    worst setup 66.4 ps, scan_in[9] -> u_group0/stream_data[19]$_DFF_P_/SI
    worst hold  -84.7 ps, u_group2/u_correlator.g_reference[0].next_word[45]$_DFF_P_/QN -> u_group2/u_correlator.g_reference[0].read_word[45]$_DFF_P_/D
    0 unconstrained endpoints
    setup/hold u_group0          u_group1          u_group2          u_group3          
    inside    376.3/-84.7       376.3/-84.7       376.3/-84.7       376.3/-84.7       
    in_*      766.6/16.7        553.9/69.6        764.6/13.7        598.1/72.9        
    pix_*     607.1/16.1        546.6/67.7        587.0/16.9        481.3/83.6        
    est_*     745.3/0.6         702.0/13.2        750.9/-2.9        714.2/5.9         
    cfg_*     678.3/18.8        682.1/17.7        606.1/6.4         621.4/25.4        
    rst_n     761.5/51.1        803.2/14.5        813.2/7.5         773.6/39.6        
    scan_*    66.4/84.8         245.7/1.7         89.9/85.1         279.7/-2.7        
    flat_timing: slow corner, shift mode
    worst setup 2059.7 ps, rst_n -> u_register_bank/beamlet[17].u_first_gate/u_cell/ENA
    worst hold  -48.7 ps, reg_rst_n -> u_register_reset/u_sync/stage1$_DFF_P_/D
    65551 unconstrained endpoints
    setup/hold u_group0          u_group1          u_group2          u_group3          
    inside    4004.3/27.9       4004.3/27.9       4004.3/27.9       4004.3/27.9       
    in_*      4622.7/47.3       4344.9/149.3      4618.6/46.8       4378.6/176.2      
    pix_*     4334.5/126.3      4280.0/195.1      4297.4/123.4      4187.8/225.2      
    est_*     4567.7/84.8       4541.5/75.3       4575.6/87.0       4545.2/62.8       
    cfg_*     4443.5/45.5       4485.1/84.7       4312.9/26.3       4395.0/94.8       
    rst_n     4608.9/116.5      4647.9/78.5       4703.3/25.4       4611.9/114.0      
    scan_*    2482.8/122.2      2684.6/47.9       2502.0/117.0      2694.6/44.4       
    flat_timing: fast corner, shift mode
    worst setup 2419.3 ps, rst_n -> u_register_bank/beamlet[17].u_first_gate/u_cell/ENA
    worst hold  -33.5 ps, reg_rst_n -> u_register_reset/u_sync/stage1$_DFF_P_/D
    65551 unconstrained endpoints
    setup/hold u_group0          u_group1          u_group2          u_group3          
    inside    4376.3/4.2        4376.3/4.2        4376.3/4.2        4376.3/4.2        
    in_*      4766.6/16.7       4553.9/69.6       4764.6/13.7       4598.1/72.9       
    pix_*     4607.1/64.8       4546.6/110.4      4587.0/61.6       4481.3/127.6      
    est_*     4745.3/40.3       4702.0/52.5       4750.9/37.9       4714.2/47.4       
    cfg_*     4678.3/18.8       4682.1/17.7       4606.1/6.4        4621.4/25.4       
    rst_n     4761.5/51.1       4803.2/14.5       4813.2/7.5        4773.6/39.6       
    scan_*    2607.2/95.7       2808.4/12.5       2630.7/101.4      2820.4/8.2        
    flat_timing: slow corner, capture mode
    worst setup 2073.0 ps, rst_n -> u_register_bank/beamlet[17].u_first_gate/u_cell/ENA
    worst hold  -48.7 ps, reg_rst_n -> u_register_reset/u_sync/stage1$_DFF_P_/D
    0 unconstrained endpoints
    setup/hold u_group0          u_group1          u_group2          u_group3          
    inside    4002.2/-22.8      4002.7/-22.8      4002.1/-22.8      4002.7/-22.8      
    in_*      4622.7/47.3       4344.9/149.3      4618.6/46.8       4378.6/176.2      
    pix_*     4334.5/34.8       4280.0/73.2       4297.4/45.0       4187.8/115.7      
    est_*     4567.7/26.2       4541.5/18.5       4575.6/25.5       4545.2/4.3        
    cfg_*     4443.5/45.5       4485.1/84.7       4312.9/26.3       4395.0/94.8       
    rst_n     4608.9/116.5      4647.9/78.5       4703.3/25.4       4611.9/114.0      
    scan_*    2469.5/105.9      2663.7/31.6       2488.7/100.1      2700.5/28.0       
    flat_timing: fast corner, capture mode
    worst setup 2428.5 ps, rst_n -> u_register_bank/beamlet[17].u_first_gate/u_cell/ENA
    worst hold  -84.7 ps, u_group2/u_correlator.g_reference[0].next_word[45]$_DFF_P_/QN -> u_group2/u_correlator.g_reference[0].read_word[45]$_DFF_P_/D
    0 unconstrained endpoints
    setup/hold u_group0          u_group1          u_group2          u_group3          
    inside    4376.3/-84.7      4376.3/-84.7      4376.3/-84.7      4376.3/-84.7      
    in_*      4766.6/16.7       4553.9/69.6       4764.6/13.7       4598.1/72.9       
    pix_*     4607.1/16.1       4546.6/67.7       4587.0/16.9       4481.3/83.6       
    est_*     4745.3/0.6        4702.0/13.2       4750.9/-2.9       4714.2/5.9        
    cfg_*     4678.3/18.8       4682.1/17.7       4606.1/6.4        4621.4/25.4       
    rst_n     4761.5/51.1       4803.2/14.5       4813.2/7.5        4773.6/39.6       
    scan_*    2616.4/84.8       2795.7/1.7        2639.9/85.1       2806.3/-2.7       

Read from the tables:

- Inside every copy, hold is -22.8 ps at SS and -84.7 ps at FF, as in the partition's own sign-off run (bg-04):
  the correlator's reference words behind the slow clock leaves.
- At the boundary, setup holds in every context at both corners in func mode except the test group: scan inputs of
  ``u_group0`` and ``u_group2`` read -38.2 and -14.0 ps at SS in func mode, where the scan path is timed at 1 ns.
- Boundary hold at FF is thin and in two places negative: ``est_*`` of ``u_group2`` -2.9 ps and ``scan_*`` of
  ``u_group3`` -2.7 ps. The south copies (``u_group0``, ``u_group2``) have less hold margin than the north ones on
  every group: the partitions' registers run about 20 ps ahead of the top's (dc-03).
- The worst top-level hold in shift and capture is ``reg_rst_n`` into its reset synchronizer (-48.7 ps at SS), as in
  sign-off.
