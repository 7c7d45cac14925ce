run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,insertion_ns,skew_ns,ir_drop_pct,power_mw
synth-taps3,ca58b42,synth,0.19,,,,,1524039,,,,
synth-taps4,ca58b42,synth,0.13,,,,,1602425,,,,
synth-taps5,ca58b42,synth,0.12,,,,,1682881,,,,
place-taps3-first,cf83157,place,-0.269,-1.337,-0.596,,,1654899,,,,
place-taps3,ca58b42,place,0.311,0.000,-0.579,0.0977,,1655362,,,,
place-b2e344c,b2e344c,place,0.849,0.000,-0.584,0.0997,,1660683,,,,
cts-taps3,567426f,cts,0.602,0.000,0.101,,,1692584,,,,
grt-taps3,567426f,grt,0.519,0.000,0.109,0,,1703398,,,,
route-taps3,567426f,route,0.687,0.000,0.082,0,0,1703458,,,,
signoff-first-func-slow,567426f,signoff,0.954,0.000,0.276,0,0,1703458,1.680,0.194,0.052,38.55
signoff-first-func-typ,567426f,signoff,2.385,0.000,0.167,0,0,1703458,,,,
signoff-first-func-fast,567426f,signoff,3.035,0.000,0.078,0,0,1703458,,,,
signoff-first-shift-slow,567426f,signoff,5.663,0.000,0.276,0,0,1703458,,,,
signoff-first-shift-typ,567426f,signoff,6.950,0.000,0.167,0,0,1703458,,,,
signoff-first-shift-fast,567426f,signoff,7.630,0.000,0.078,0,0,1703458,,,,
signoff-clean,567426f,signoff,0.954,0.000,0.078,0,0,1703458,1.680,0.194,0.052,38.55
route-rev1,b549b61,route,0.649,0.000,0.044,1,0,1706067,,,,
release-1.0-rev1,565fb83,signoff,0.836,0.000,0.063,1,0,1706067,1.693,0.186,0.039,38.94
release-1.0-rev2,565fb83,signoff,0.836,0.000,0.063,1,0,1707845,1.693,0.185,0.039,38.85
release-1.0.1-rev1,a6c94fe,signoff,0.836,0.000,0.063,1,0,1706067,1.693,0.186,0.039,38.94
release-1.0.1-rev2,a6c94fe,signoff,0.836,0.000,0.063,1,0,1707583,1.693,0.186,0.039,38.85
release-1.1-rev1,c9a9c90,signoff,0.836,0.000,0.063,1,0,1706067,1.693,0.186,0.039,38.94
release-1.1-rev2,c9a9c90,signoff,0.836,0.000,0.063,1,0,1707583,1.693,0.186,0.039,38.85
release-1.1-rev3,c9a9c90,signoff,0.712,0.000,0.070,2,0,1698250,1.779,0.204,0.065,32.50
release-1.2-rev1,bca7709,signoff,0.836,0.000,0.063,1,0,1706067,1.693,0.186,0.039,38.94
release-1.2-rev2,bca7709,signoff,0.836,0.000,0.063,1,0,1707584,1.693,0.186,0.039,38.85
release-1.2-rev3,bca7709,signoff,0.712,0.000,0.061,2,0,1717434,1.782,0.205,0.065,32.51
release-1.2-rev4,bca7709,signoff-rtl-failed,0.712,0.000,0.061,2,0,1717434,1.782,0.205,0.065,32.51
release-1.2.1-rev1,ebb4e5e,signoff,0.836,0.000,0.063,1,0,1706067,1.693,0.186,0.039,38.94
release-1.2.1-rev2,ebb4e5e,signoff,0.836,0.000,0.063,1,0,1707584,1.693,0.186,0.039,38.85
release-1.2.1-rev3,ebb4e5e,signoff,0.713,0.000,0.061,2,0,1717632,1.780,0.204,0.065,32.51
release-1.2.1-rev4,ebb4e5e,signoff,0.713,0.000,0.061,2,0,1717632,1.780,0.204,0.065,32.51
rev5-floorplan-a,uncommitted,place-stopped,,,,,,,,,,
rev5-floorplan-b-place,40e9d4f,place,0.753,0.000,,,,1675991,,,,
rev5-floorplan-b-grt,40e9d4f,grt,0.926,0.000,0.129,1,,,,,,
rev5-signoff,40e9d4f,signoff-record-row-missing,0.478,0.000,0.079,1,0,1711272,1.693,0.169,0.049,32.33
rev5-study-c,uncommitted,signoff-only-slack-electrical-clocks-routing,0.378,0.000,0.054,1,0,,,,,
release-1.3-rev1,a5b84e0,signoff,0.836,0.000,0.063,1,0,1706067,1.693,0.186,0.039,38.94
release-1.3-rev2,a5b84e0,signoff,0.836,0.000,0.063,1,0,1707584,1.693,0.186,0.039,38.85
release-1.3-rev3,a5b84e0,signoff,0.713,0.000,0.061,2,0,1717632,1.780,0.204,0.065,32.51
release-1.3-rev4,a5b84e0,signoff,0.713,0.000,0.061,2,0,1717632,1.780,0.204,0.065,32.51
release-1.3-rev5,a5b84e0,signoff,0.478,0.000,0.079,1,0,1711272,1.693,0.169,0.049,32.33
mends-rev1,b118f85,signoff,0.900,0.000,0.067,3,0,1710808,1.832,0.163,0.044,38.65
mends-rev2,632a462,signoff,0.900,0.000,0.067,3,0,1712332,1.832,0.163,0.044,38.55
mends-rev3,b118f85,signoff,0.677,0.000,0.097,4,0,1724182,1.767,0.228,0.033,32.56
mends-rev4,632a462,signoff,0.677,0.000,0.097,4,0,1724182,1.767,0.228,0.033,32.56
mends-rev5,9c3fdc6,signoff,0.592,0.000,0.072,0,0,1715374,1.706,0.222,0.038,32.52
header-wait-rev1,3887127,signoff,0.930,0.000,0.074,0,0,1714615,1.922,0.189,0.053,39.44
header-wait-rev2,3887127,signoff,0.930,0.000,0.074,0,0,1716133,1.922,0.189,0.053,39.34
header-wait-rev3,3887127,signoff,0.291,0.000,0.072,1,0,1733143,1.715,0.212,0.031,33.01
header-wait-rev4,3887127,signoff,0.291,0.000,0.072,1,0,1733143,1.715,0.212,0.031,33.02
header-wait-rev5,3887127,signoff,0.603,0.000,0.064,4,0,1723984,1.870,0.226,0.044,33.09
claim-race-rev1,c68b165,signoff,0.888,0.000,0.085,1,0,1716973,1.847,0.211,0.037,38.74
claim-race-rev2,c68b165,signoff,0.888,0.000,0.085,1,0,1718479,1.847,0.208,0.037,38.65
claim-race-rev3,ba5ceb5,signoff,0.813,0.000,0.029,1,0,1731122,1.808,0.196,0.057,31.98
claim-race-rev4,ba5ceb5,signoff,0.813,0.000,0.029,1,0,1731122,1.808,0.196,0.057,31.98
claim-race-rev5,c68b165,signoff,0.737,0.000,0.070,1,0,1723011,1.855,0.199,0.038,32.24
lookup-late-rev1,fc861d0,signoff,0.658,0.000,0.067,0,0,1717469,1.723,0.158,0.039,38.78
lookup-late-rev2,fc861d0,signoff,0.658,0.000,0.067,0,0,1718989,1.723,0.158,0.039,38.68
lookup-late-rev3,d0cf4e3,signoff,0.759,0.000,0.092,1,0,1729730,1.692,0.167,0.035,32.11
lookup-late-rev4,02d89e2,signoff,0.759,0.000,0.092,1,0,1729730,1.692,0.166,0.035,32.11
lookup-late-rev5,9905e3b,signoff,0.735,0.000,0.083,0,0,1724401,1.894,0.264,0.041,31.97
