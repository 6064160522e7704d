# Written by flow/beamlet_group/eco_wires.py from 6_final.def of bg-14; do not edit.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN beamlet_group ;
UNITS DISTANCE MICRONS 1000 ;
NETS 1 ;
    - net7061 ( u_resampler.update_number\[0\]$_SDFFE_PP0P_ SE ) ( u_resampler.start_number\[53\]\[5\]$_DFFE_PP_ SE ) ( u_resampler.start_number\[53\]\[4\]$_DFFE_PP_ SE ) ( u_resampler.start_number\[53\]\[13\]$_DFFE_PP_ SE ) ( u_resampler.start_number\[53\]\[0\]$_DFFE_PP_ SE ) ( u_resampler.start_number\[52\]\[4\]$_DFFE_PP_ SE ) ( u_resampler.start_number\[52\]\[2\]$_DFFE_PP_ SE )
      ( u_resampler.start_number\[52\]\[13\]$_DFFE_PP_ SE ) ( u_resampler.start_number\[52\]\[0\]$_DFFE_PP_ SE ) ( u_resampler.start_number\[49\]\[6\]$_DFFE_PP_ SE ) ( u_resampler.start_number\[49\]\[5\]$_DFFE_PP_ SE ) ( u_resampler.start_number\[49\]\[4\]$_DFFE_PP_ SE ) ( u_resampler.start_number\[49\]\[3\]$_DFFE_PP_ SE ) ( u_resampler.start_number\[49\]\[13\]$_DFFE_PP_ SE ) ( u_resampler.start_number\[49\]\[0\]$_DFFE_PP_ SE )
      ( u_resampler.start_number\[48\]\[4\]$_DFFE_PP_ SE ) ( u_resampler.start_number\[48\]\[3\]$_DFFE_PP_ SE ) ( u_resampler.start_number\[48\]\[2\]$_DFFE_PP_ SE ) ( u_resampler.start_number\[48\]\[13\]$_DFFE_PP_ SE ) ( u_resampler.start_number\[48\]\[0\]$_DFFE_PP_ SE ) ( u_resampler.start_number\[37\]\[1\]$_DFFE_PP_ SE ) ( u_resampler.start_number\[33\]\[1\]$_DFFE_PP_ SE ) ( u_resampler.line_number\[0\]$_SDFFE_PP0P_ SE )
      ( _103795_ SE ) ( place7069 Y ) + USE SIGNAL
      + ROUTED M3 ( 73989 199305 ) ( * 200187 )
      NEW M2 ( 73737 200187 ) ( 73989 * )
      NEW M3 ( 73737 200187 ) ( * 200385 )
      NEW M3 ( 74601 199212 ) ( * 199215 )
      NEW M4 ( 73989 199212 ) ( 74601 * )
      NEW M3 ( 73989 199212 ) ( * 199305 )
      NEW M2 ( 73917 198369 ) ( 74025 * )
      NEW M3 ( 73917 198369 ) ( * 199212 )
      NEW M4 ( 73917 199212 ) ( 73989 * )
      NEW M3 ( 74169 197145 ) ( * 197595 )
      NEW M2 ( 74025 197523 ) ( 74169 * )
      NEW M3 ( 74025 197523 ) ( * 198369 )
      NEW M3 ( 76365 198801 ) ( * 199755 )
      NEW M2 ( 76365 198801 ) ( 76905 * )
      NEW M3 ( 76905 198675 ) ( * 198801 )
      NEW M3 ( 76365 199755 ) ( * 200295 )
      NEW M3 ( 76905 198204 ) ( * 198675 )
      NEW M3 ( 77121 204075 ) ( * 204165 )
      NEW M3 ( 77013 203535 ) ( * 204075 )
      NEW M2 ( 77409 198135 0 ) ( 78093 * )
      NEW M3 ( 78093 197685 ) ( * 198135 )
      NEW M2 ( 77229 198225 0 ) ( 77481 * )
      NEW M3 ( 77481 198135 ) ( * 198225 )
      NEW M3 ( 77229 198204 ) ( * 198225 )
      NEW M3 ( 78093 198135 ) ( * 199305 )
      NEW M3 ( 78165 199215 ) ( * 199845 )
      NEW M2 ( 78093 199215 ) ( 78165 * )
      NEW M4 ( 76905 198204 ) ( 77229 * )
      NEW M2 ( 74025 201303 ) ( 74313 * )
      NEW M3 ( 74025 201231 ) ( * 201303 )
      NEW M2 ( 73737 201231 ) ( 74025 * )
      NEW M3 ( 73737 200691 ) ( * 201231 )
      NEW M3 ( 74961 201900 ) ( * 201915 )
      NEW M4 ( 74025 201900 ) ( 74961 * )
      NEW M3 ( 74025 201303 ) ( * 201900 )
      NEW M3 ( 74961 201915 ) ( * 202455 )
      NEW M3 ( 74025 201900 ) ( * 203625 )
      NEW M3 ( 74025 203625 ) ( * 204075 )
      NEW M2 ( 74025 203535 ) ( 75285 * 0 )
      NEW M2 ( 74025 203895 ) ( 74169 * )
      NEW M2 ( 75933 202545 ) ( 76257 * 0 )
      NEW M2 ( 75285 202545 ) ( 75933 * )
      NEW M3 ( 75285 202545 ) ( * 203535 )
      NEW M4 ( 76113 200652 ) ( 76365 * )
      NEW M3 ( 76113 200652 ) ( * 201303 )
      NEW M2 ( 75969 201303 ) ( 76113 * )
      NEW M3 ( 75969 201303 ) ( * 202545 )
      NEW M3 ( 73737 200385 ) ( * 200691 )
      NEW M3 ( 74169 203895 ) ( * 204705 )
      NEW M3 ( 76365 200295 ) ( * 200652 )
      NEW M2 ( 76257 203535 0 ) ( 77013 * 0 )
      NEW M2 ( 76581 204075 0 ) ( 77121 * )
      NEW M2 ( 73737 200385 ) VIA23
      NEW M2 ( 73989 199305 ) VIA23
      NEW M2 ( 73989 200187 ) VIA23
      NEW M2 ( 73737 200187 ) VIA23
      NEW M2 ( 74601 199215 ) VIA23
      NEW M3 ( 74601 199212 ) VIA34
      NEW M3 ( 73989 199212 ) VIA34
      NEW M2 ( 74025 198369 ) VIA23
      NEW M2 ( 73917 198369 ) VIA23
      NEW M3 ( 73917 199212 ) VIA34
      NEW M2 ( 74169 197595 ) VIA23
      NEW M2 ( 74169 197145 ) VIA23
      NEW M2 ( 74025 197523 ) VIA23
      NEW M2 ( 74169 197523 ) VIA23
      NEW M2 ( 76905 198675 ) VIA23
      NEW M2 ( 76365 199755 ) VIA23
      NEW M2 ( 76365 198801 ) VIA23
      NEW M2 ( 76905 198801 ) VIA23
      NEW M2 ( 76365 200295 ) VIA23
      NEW M3 ( 76905 198204 ) VIA34
      NEW M2 ( 77121 204075 ) VIA23
      NEW M2 ( 77121 204165 ) VIA23
      NEW M2 ( 77013 203535 ) VIA23
      NEW M2 ( 77013 204075 ) VIA23
      NEW M2 ( 78093 198135 ) VIA23
      NEW M2 ( 78093 197685 ) VIA23
      NEW M2 ( 77481 198225 ) VIA23
      NEW M2 ( 77481 198135 ) VIA23
      NEW M3 ( 77229 198204 ) VIA34
      NEW M2 ( 77229 198225 ) VIA23
      NEW M2 ( 78093 199305 ) VIA23
      NEW M1 ( 78165 199845 ) VIA12
      NEW M2 ( 78165 199845 ) VIA23
      NEW M2 ( 78165 199215 ) VIA23
      NEW M2 ( 78093 199215 ) VIA23
      NEW M2 ( 74169 204705 ) VIA23
      NEW M1 ( 73737 200691 ) VIA12
      NEW M2 ( 73737 200691 ) VIA23
      NEW M1 ( 74313 201303 ) VIA12
      NEW M2 ( 74025 201303 ) VIA23
      NEW M2 ( 74025 201231 ) VIA23
      NEW M2 ( 73737 201231 ) VIA23
      NEW M2 ( 74961 201915 ) VIA23
      NEW M3 ( 74961 201900 ) VIA34
      NEW M3 ( 74025 201900 ) VIA34
      NEW M2 ( 74961 202455 ) VIA23
      NEW M2 ( 74025 203625 ) VIA23
      NEW M2 ( 74025 204075 ) VIA23
      NEW M2 ( 74025 203535 ) VIA23
      NEW M2 ( 74169 203895 ) VIA23
      NEW M2 ( 74025 203895 ) VIA23
      NEW M2 ( 75285 202545 ) VIA23
      NEW M2 ( 75285 203535 ) VIA23
      NEW M3 ( 76365 200652 ) VIA34
      NEW M3 ( 76113 200652 ) VIA34
      NEW M2 ( 76113 201303 ) VIA23
      NEW M2 ( 75969 201303 ) VIA23
      NEW M2 ( 75969 202545 ) VIA23
      NEW M3 ( 74601 199215 ) RECT ( -9 0 9 20 ) 
      NEW M3 ( 74169 197523 ) RECT ( -9 -23 9 0 ) 
      NEW M2 ( 77013 204075 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 77481 198135 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 78165 199845 ) RECT ( -23 -9 0 9 ) 
      NEW M3 ( 78093 199215 ) RECT ( -9 -23 9 0 ) 
      NEW M2 ( 73737 200691 ) RECT ( -23 -9 0 9 ) 
      NEW M3 ( 74025 203535 ) RECT ( -9 -23 9 0 ) 
      NEW M3 ( 74025 203895 ) RECT ( -9 -23 9 0 ) 
      NEW M2 ( 75969 202545 ) RECT ( -23 -9 0 9 )  ;
END NETS
END DESIGN
