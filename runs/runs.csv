run,date_commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
synth_taps,2026-12-20 4100fdc,dfe_tile,synth,1,0,,,,14755,3970.6,TAPS=3 chosen; estimated slack; uncommitted RTL
synth_taps,2026-12-20 4100fdc,dfe_tile,synth,5,0,,,,11431,3473.6,TAPS=2 trial; estimated slack; uncommitted RTL
synth_top,2026-12-20 4100fdc,hoiho_dfe,synth,4,0,,,,10404,2257.1,tile as black box; estimated slack; uncommitted RTL
place_first,2026-12-20 f7e8c09,dfe_tile,place,44.6,0,,,,15769,2836.3,ideal clocks; slow corner
place_first,2026-12-20 f7e8c09,hoiho_dfe,place,211.6,0,,,,13984,2347.1,ideal clocks; slow corner; tiles as placed views
