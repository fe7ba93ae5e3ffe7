run,commit,stage reached,WNS ns,TNS ns,hold ns,overflow,DRC,area um2,record
synth-lanes,a4f5893,synthesis,,,,,,1546882 (LANES=2),synth-lanes.rst
place-1,a4f5893,detailed placement,-4.164,-380.2,not run,not run,not run,575698 std cells,place-1.rst
place-2,readout transport stage,detailed placement,-4.384,-558.7,not run,not run,not run,617018 std cells,place-1.rst
place-3,556f58b,detailed placement,-0.048,-0.144,not run,not run,not run,617585 std cells,place-3.rst
