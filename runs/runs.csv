run,commit,stage reached,WNS ns,TNS ns,hold ns,overflow,DRC,area um2,record
synth-lanes,a4f5893,synthesis,,,,,,1546882 (LANES=2),synth-lanes.rst
