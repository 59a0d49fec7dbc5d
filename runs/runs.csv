run,commit,H,stage reached,cells,cell area um2,utilization pct,WNS ps,TNS ps,hold ps,overflow,DRC,SLVT pct,record
001,working tree before bd885bc,4,synthesis,109611,18371,,,,,,,,001-first-synthesis.rst
002,8f2fab0 RTL / f4868be flow with the 8f2fab0 floorplan,2,detailed placement with scan,81277,15654,49.66,0.94,0,,0,,4.0,002-placement-h2.rst
003,8f2fab0 RTL / f4868be flow,2,detailed placement with scan,81277,15666,46.03,40.69,0,,0,,4.0,003-placement-scan-sized.rst
