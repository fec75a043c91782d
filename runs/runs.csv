run,lanes,stage reached,cells,cell area um2,WNS ps,TNS ns,hold ps,overflow,DRC,record
trial-synth-12,12,synthesis,83010,10799,,,,,,runs/first_synthesis.rst
trial-synth-8,8,synthesis,76543,10053,,,,,,runs/first_synthesis.rst
trial-place-8,8,global placement,,,-608,-101.8,,,,runs/first_placement.rst
