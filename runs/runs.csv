run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
synth-taps3,ca58b42,synth,0.19,,,,,1524039
synth-taps4,ca58b42,synth,0.13,,,,,1602425
synth-taps5,ca58b42,synth,0.12,,,,,1682881
place-taps3-first,cf83157,place,-0.269,-1.337,-0.596,,,1654899
place-taps3,ca58b42,place,0.311,0.000,-0.579,0.0977,,1655362
place-b2e344c,b2e344c,place,0.849,0.000,-0.584,0.0997,,1660683
