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
