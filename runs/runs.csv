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
