run,commit,level,stage_reached,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
2026-12-23-first-placement,f4c759e,ttd_channel,6_place,0.806,0.000,,,,1410341,"placed, ideal clocks, slow corner, mode w pclk; 30,530 cells"
2026-12-23-first-placement,f4c759e,ttd_tile,6_place,-0.752,,,,,7285032,"placed on the channel abstract, mode w pclk_w; 24,635 own cells; IFFT W16 multiply"
