run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit
2026-12-20-top-placement regions over whole columns,mpd_top,placement repair,-683.6,-126389.1,26.0,,,,2684943
2026-12-20-top-placement cells named by module,mpd_top,placement repair,-666.7,-91668.3,25.2,,,,2684943
2026-12-20-top-placement column regions of 40 um,mpd_top,placement repair,-1.6,-1.6,24.9,,,164375,420a01c
2026-12-20-top-placement placed slice and shortened detection path,mpd_top,placement repair,50.4,0.0,25.5,,,164192,37b1321
2026-12-20-top-placement pair regions,mpd_top,placement repair,33.9,0.0,27.6,,,164351,a748c94
