run,date,commit,level,stage reached,WNS ns,TNS ns,hold ns,overflow,DRC count,area um2,utilization %
g02-fences,2026-12-23,2ff0b0b-dirty,group,place,-0.538,-25.929,-0.644,0.097,,540942,53.2
g03-fitter-wide,2026-12-23,2ff0b0b-dirty,group,place,-2.103,,,0.097,,,53.3
g04-proof,2026-12-23,2ff0b0b-dirty,group,synth (proof),,,,,,,
g05-place,2026-12-23,2ff0b0b-dirty,group,place,-0.458,-12.114,-0.644,0.097,,527677,52.4
s01-merge-split,2026-12-23,2ff0b0b-dirty,strip,place,-8.041,-255.130,-0.624,,,358190,72.5
s02-merge-sides,2026-12-23,2ff0b0b-dirty,strip,place,-1.487,,,,,,72.5
s03-links-first,2026-12-23,2ff0b0b-dirty,strip,place,-0.516,-14.326,-0.624,0.097,,350272,72.4
