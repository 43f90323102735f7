run,stage,lanes,revision,cells,registers,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,utilization_pct,band_density_pct,record
synth-l7,synthesis,7,-,61534,10839,,,,,,2968225,,,first_synthesis.rst
synth-l8,synthesis,8,-,68940,11656,,,,,,3310787,,,first_synthesis.rst
synth-l9,synthesis,9,-,76568,12477,,,,,,3657601,,,first_synthesis.rst
synth-l10,synthesis,10,-,84853,13294,,,,,,4012939,,,first_synthesis.rst
synth-l11,synthesis,11,-,91804,14112,,,,,,4354713,,,first_synthesis.rst
synth-l12,synthesis,12,-,98822,14929,,,,,,4696527,,,first_synthesis.rst
synth-l13,synthesis,13,-,105998,15748,,,,,,5041648,,,first_synthesis.rst
place-l12-norepair,placement,12,A,,14929,-2.776,-272.461,0.251,,,,,,first_placement.rst
place-l12,placement,12,A,125418,14929,0.000,0.000,0.251,,,4958302,58.2,62.1,first_placement.rst
place-l9,placement,9,A,,12477,0.000,0.000,0.268,,,,57.1,60.1,first_placement.rst
grt-a1,global route,9,A,,12477,,,,88060 edges short,,4871204,57.1,60.1,first_route.rst
grt-a1-cones,global route,9,A,,12477,,,,114133 edges short,,4871204,,,first_route.rst
grt-x1,global route,9,A,,12477,,,,50236 edges short,,5244155,,,first_route.rst
grt-x2,global route,9,A,,12477,,,,48255 edges short,,5899691,,,first_route.rst
grt-x3,global route,9,A,,12477,,,,19467 edges short,,5899691,,,first_route.rst
grt-x4,global route,9,A,,12477,,,,33291 edges short,,4871204,,,first_route.rst
grt-x5,global route,9,A,,12477,,,,29129 edges short,,5244155,,,first_route.rst
grt-a2,global route,9,A,,12477,-2.260,-52.080,,1 edge short,,5899691,,,route_reva.rst
route-a2,detailed route,9,A,,12477,-1.500,-66.870,0.110,,0,5899691,,,route_reva.rst
eco-a2,final,9,A,99805,12477,-0.387,-6.020,0.135,,0,5899691,37.2,41.9,route_reva.rst
signoff-a2,sign-off,9,A,99805,12477,-1.031,-71.320,,,,5899691,37.2,41.9,route_reva.rst
grt-b1,global route,9,B,,12477,,,,2876 edges short,,5663718,38.6,40.9,route_reva.rst
route-b0-try,detailed route,9,B,,12477,,,,2876 edges short at global route,0,5663718,38.6,40.9,second_pass.rst
grt-a-v2,global route,9,A,,12542,-4.970,-1218.570,,2 edges short,,,,,second_pass.rst
grt-a-v3,global route,9,A,78693,13128,-0.530,-3.580,,2 edges short,0,6046618,,,second_pass.rst
eco-a-v3,final,9,A,,13128,-0.574,-8.130,0.127,,0,6046618,,,second_pass.rst
grt-a-v4,global route,9,A,,13128,-0.830,-16.440,,0 edges short,0,6046618,,,second_pass.rst
slack-a-v4,sign-off slack,9,A,,13128,-0.652,-4.866,,,,6046618,,,second_pass.rst
grt-b-v4,global route,9,B,,13128,0.000,0.000,,0 edges short,0,,,,second_pass.rst
grt-u50,global route,9,A,,13128,,,,17234 edges short,,4927716,50.0,,utilization_50.rst
grt-a-v5,global route,9,A,,13139,-0.190,-1.880,,0 edges short,0,6046618,,,second_pass.rst
eco-a-v5,final,9,A,,13139,-0.085,-0.080,0.121,,0,6046618,,,second_pass.rst
slack-a-v5,sign-off slack,9,A,,13139,-0.027,-0.029,,,,6046618,,,second_pass.rst
grt-a-v6,global route,9,A,,13139,-1.260,-62.180,,0 edges short,0,6046618,,,second_pass.rst
eco-a-v6,final,9,A,,13139,-0.990,-67.360,0.126,,0,6046618,,,second_pass.rst
grt-a-v7,global route,9,A,79270,13148,0.000,0.000,,0 edges short,0,6046618,34.9,39.3,second_pass.rst
slack-a-v7,sign-off slack,9,A,,13148,0.058,0.000,0.105,,,6046618,34.9,39.3,second_pass.rst
grt-b-v7,global route,9,B,,13148,-0.640,-11.710,,0 edges short,0,5804745,39.7,43.2,second_pass.rst
slack-b-v7,sign-off slack,9,B,,13148,0.091,0.000,0.121,,,5804745,39.7,43.2,second_pass.rst
synth-l9-freeze,synthesis,9,-,79140,13159,,,,,,3685519,,,rtl_changes.rst
grt-a-v8,global route,9,A,,13159,0.000,0.000,,0 edges short,0,6046618,35.0,39.1,second_pass.rst
eco-a-v8,final,9,A,,13159,0.022,0.000,0.116,,0,6046618,35.0,39.1,second_pass.rst
grt-b-v8,global route,9,B,,13159,-1.020,-3.490,,0 edges short,0,5804745,38.8,42.0,second_pass.rst
eco-b-v8,final,9,B,,13159,0.030,0.000,0.125,,0,5804745,38.8,42.0,second_pass.rst
signoff-a3,sign-off,9,A,,13159,0.101,0.000,0.097,,0,6046618,35.0,39.1,signoff.rst
signoff-b1,sign-off,9,B,,13159,0.173,0.000,0.115,,0,5804745,38.8,42.0,signoff.rst
grt-u9-a,global route,9,A,,13159,-1.390,-240.690,,0 edges short,,4923069,50.0,,utilization_50.rst
eco-u9-a,ECO round 1,9,A,,13159,-0.120,-1.310,0.120,,,4923069,50.0,,utilization_50.rst
grt-u9-b,global route,9,B,,13159,,,,6222 edges short,,4726148,61.5,,utilization_50.rst
grt-c47-b,global route,9,B,,13159,,,,899 edges short,,4839645,57.3,,utilization_50.rst
grt-l1-a,global route,9,A,,13159,,,,29094 edges short,,4927672,50.1,,utilization_50.rst
grt-l2-a,global route,9,A,,13159,,,,24357 edges short,,4927672,50.1,,utilization_50.rst
grt-l3-a,global route,9,A,,13159,,,,16373 edges short,,4923069,50.0,,utilization_50.rst
grt-l4-b,global route,9,B,,13159,,,,38356 edges short,,4726148,61.5,,utilization_50.rst
grt-l5-a,global route,9,A,,13159,,,,0 edges short,,4923069,50.0,,utilization_50.rst
grt-l6-b,global route,9,B,,13159,,,,6222 edges short,,4726148,61.5,,utilization_50.rst
eco-a-t10,final,9,A,,13159,0.021,0.000,0.112,,0,6046618,35.1,,clock_skew.rst
signoff-a4,sign-off (FAIL clock-pin slew),9,A,,13159,0.100,0.000,0.105,,0,6046618,35.1,,clock_skew.rst
eco-a-v9,final,9,A,,13159,0.021,0.000,0.112,,0,6046618,35.2,39.3,clock_skew.rst
eco-b-v9,final,9,B,,13159,0.030,0.000,0.116,,0,5804745,39.1,42.3,clock_skew.rst
signoff-a5,sign-off,9,A,,13159,0.100,0.000,0.105,,0,6046618,35.2,39.3,signoff.rst
signoff-b2,sign-off,9,B,,13159,0.090,0.000,0.110,,0,5804745,39.1,42.3,signoff.rst
eco-a-t12,final,9,A,,13159,0.022,0.000,0.114,,0,6046618,,,clock_skew.rst
eco-a-t13,final,9,A,,13159,0.022,0.000,0.115,,0,6046618,,,clock_skew.rst
eco-a-v10,final,9,A,,13159,0.020,0.000,0.116,,0,6046618,35.3,39.5,clock_skew.rst
eco-b-v10,final,9,B,,13159,0.009,0.000,0.120,,0,5804745,39.1,42.4,clock_skew.rst
signoff-a6,sign-off,9,A,,13159,0.100,0.000,0.099,,0,6046618,35.3,39.5,signoff.rst
signoff-b3,sign-off,9,B,,13159,0.066,0.000,0.112,,0,5804745,39.1,42.4,signoff.rst
grt-c0-a,global route,9,A,79140,13159,,,,0 edges short (peak 140%),,,,,utilization_50.rst
grt-c0-b,global route,9,B,79140,13159,,,,6222 edges short (peak 511%),,,,,utilization_50.rst
grt-c1-a,global route,9,A,76429,13159,,,,0 edges short (peak 147%),,,,,utilization_50.rst
grt-c1-b,global route,9,B,76429,13159,,,,3848 edges short (peak 233%),,,,,utilization_50.rst
grt-c2-a,global route,9,A,69651,13159,,,,1001 edges short (peak 238%),,,,,utilization_50.rst
grt-c2-b,global route,9,B,69651,13159,,,,3047 edges short (peak 429%),,,,,utilization_50.rst
grt-c3-a,global route,9,A,69481,13153,,,,465 edges short (peak 158%),,,,,utilization_50.rst
grt-c3-b,global route,9,B,69481,13153,,,,885 edges short (peak 230%),,,,,utilization_50.rst
grt-c4-a,global route,9,A,69481,13153,0.160,0.000,,0 edges short (peak 111%),,,,,utilization_50.rst
grt-c4-b,global route,9,B,69481,13153,0.130,0.000,,0 edges short (peak 115%),,,,,utilization_50.rst
grt-c5-a,global route,9,A,76034,13153,0.150,0.000,,0 edges short (peak 114%),,,,,utilization_50.rst
grt-c5-b,global route,9,B,76034,13153,0.130,0.000,,0 edges short (peak 120%),,,,,utilization_50.rst
grt-c6-a,global route,9,A,78822,13153,,,,0 edges short (peak 119%),,,,,utilization_50.rst
grt-c6-b,global route,9,B,78822,13153,,,,0 edges short (peak 139%),,,,,utilization_50.rst
grt-c7-a,global route,9,A,76034,13153,,,,407 edges short (peak 152%),,,,,utilization_50.rst
grt-c7-b,global route,9,B,76034,13153,,,,7669 edges short (peak 541%),,,,,utilization_50.rst
synth-v11,synthesis,9,-,76212,13252,,,,,,3713926,,,rtl_changes.rst
grt-a-v11,global route,9,A,76212,13252,,,,0 edges short (peak 114%),,4987563,52.6,58.9,utilization_50.rst
grt-b-v11,global route,9,B,76212,13252,,,,0 edges short (peak 119%),,4788074,58.9,66.6,utilization_50.rst
eco-a-v11,final,9,A,,13252,0.194,0.000,0.127,,0,4987563,54.9,61.5,utilization_50.rst
eco-b-v11,final,9,B,,13252,0.030,0.000,0.120,,0,4788074,61.5,69.5,utilization_50.rst
signoff-a7,sign-off,9,A,76201,13252,0.333,0.000,0.119,,0,4987563,54.9,61.5,signoff.rst
signoff-b4,sign-off,9,B,76201,13252,0.067,0.000,0.089,,0,4788074,61.5,69.5,signoff.rst
place-a-v11,placement,9,A,76212,13252,0.256,0.000,0.318,,,4987563,52.6,58.9,utilization_50.rst
slack-a-s9b,sign-off slack,9,A,76201,13252,0.299,0.000,0.044,,,4987563,,,sram_clock.rst
slack-b-s9b,sign-off slack,9,B,76201,13252,0.123,0.000,0.106,,,4788074,,,sram_clock.rst
slack-a-s9c,sign-off slack,9,A,76201,13252,0.250,0.000,0.120,,,4987563,,,sram_clock.rst
slack-b-s9c,sign-off slack,9,B,76201,13252,-0.018,-0.018,0.117,,,4788074,,,sram_clock.rst
slack-a-s9d,sign-off slack,9,A,76201,13252,0.209,0.000,0.107,,,4987563,55.6,62.1,sram_clock.rst
slack-b-s9d,sign-off slack,9,B,76201,13252,0.313,0.000,0.107,,,4788074,62.3,70.5,sram_clock.rst
grt-b-d0,global route,9,B,76201,13252,-0.158,-1.2,,0,,4788074,,69.25,band_headroom.rst
grt-b-d2,global route,9,B,76201,13252,-0.106,-1.0,,0,,4788074,,68.77,band_headroom.rst
grt-b-d3,global route,9,B,76201,13252,0.092,0.000,,0,,4788074,,69.29,band_headroom.rst
signoff-a8,sign-off,9,A,76201,13252,0.209,0.000,0.107,,0,4987563,55.6,62.1,signoff.rst
signoff-b5,sign-off,9,B,76201,13252,0.313,0.000,0.107,,0,4788074,62.3,70.5,signoff.rst
feco-a1,functional ECO,9,A,76483,13253,0.083,0.000,0.108,0,0,4987563,55.8,62.3,functional_eco.rst
feco-b1,functional ECO,9,B,76483,13253,0.064,0.000,0.114,0,0,4788074,62.5,70.8,functional_eco.rst
signoff-a9,sign-off,9,A,76483,13253,0.206,0.000,0.107,,,4987563,,,signoff.rst
signoff-a10,sign-off,9,A,76483,13253,0.206,0.000,0.107,,0,4987563,55.8,62.3,signoff.rst
signoff-b6,sign-off,9,B,76483,13253,0.203,0.000,0.107,,0,4788074,62.5,70.8,signoff.rst
spares-a1,spare base,9,A,76483,13253,0.080,0.000,0.110,0,0,4987563,56.7,,plan.rst
spares-b1,spare base,9,B,76483,13253,0.060,0.000,0.110,0,0,4788074,63.5,,plan.rst
metal-a1,metal-only ECO,9,A,76691,13253,-8.270,-37.710,0.110,0,0,4987563,,,metal_eco.rst
metal-a2,metal-only ECO,9,A,76691,13253,-6.770,-55.590,0.110,0,0,4987563,,,metal_eco.rst
metal-a3,metal-only ECO,9,A,76691,13253,-4.130,-23.680,0.110,0,0,4987563,,,metal_eco.rst
feco-a2,functional ECO,9,A,76691,13253,0.083,0.000,0.108,0,0,4987563,,,functional_eco.rst
feco-a3,functional ECO,9,A,76691,13253,0.081,0.000,0.108,0,0,4987563,,,functional_eco.rst
feco-b2,functional ECO,9,B,76691,13253,0.051,0.000,0.114,0,0,4788074,,,functional_eco.rst
feco-b3,functional ECO,9,B,76691,13253,0.068,0.000,0.114,0,0,4788074,,,functional_eco.rst
metal-b3,metal-only ECO,9,B,76691,13253,-3.240,-56.150,0.110,0,0,4788074,,,metal_eco.rst
signoff-a14,sign-off,9,A,76680,13253,0.203,0.000,0.107,,0,4987563,56.7,63.4,signoff.rst
signoff-b14,sign-off,9,B,76680,13253,0.205,0.000,0.107,,0,4788074,,,signoff.rst
l13-a1,ECO (routed),9,A,,13264,0.081,,0.107,0,0,,,,sram_clock.rst
l13-b1,ECO (routed),9,B,,13264,0.061,,0.111,0,0,,,,sram_clock.rst
l13-a5,ECO (routed),9,A,,13264,0.040,,0.111,0,0,,,,sram_clock.rst
l13-b5,ECO (routed),9,B,,13264,0.061,,0.109,0,0,,,,sram_clock.rst
l13-a6,ECO (routed),9,A,,13264,0.002,,0.062,0,0,,,,sram_clock.rst
l13-b6,ECO (routed),9,B,,13264,0.061,,0.114,0,0,,,,sram_clock.rst
l13-a8,ECO (routed),9,A,,13264,0.020,,0.058,0,0,,,,sram_clock.rst
l13-b8,ECO (routed),9,B,,13264,0.036,,0.115,0,0,,,,sram_clock.rst
l13-a8m4,ECO (routed),9,A,,13264,0.035,,0.047,0,0,,,,sram_clock.rst
l13-b8m4,ECO (routed),9,B,,13264,0.063,,0.103,0,0,,,,sram_clock.rst
l13-a-mirror,ECO (routed),9,A,,13264,0.072,,0.059,0,0,,,,sram_clock.rst
l13-b-mirror,ECO (routed),9,B,,13264,0.037,,0.106,0,0,,,,sram_clock.rst
signoff-a15,sign-off,9,A,76525,13264,0.229,0.000,0.060,,0,4987563,56.0,62.3,signoff.rst
signoff-b15,sign-off,9,B,76525,13264,0.040,0.000,0.104,,0,4788074,62.8,70.4,signoff.rst
l14-a,ECO (routed),9,A,,13264,0.24,0.00,0.03,0,0,,,,signoff.rst
l14-b,ECO (routed),9,B,,13264,0.07,0.00,0.12,0,0,,,,signoff.rst
signoff-a16,sign-off,9,A,76158,13264,0.413,0.000,0.043,,0,4987563,56.5,63.1,signoff.rst
signoff-b16,sign-off,9,B,76158,13264,0.124,0.000,0.110,,0,4788074,62.8,70.9,signoff.rst
