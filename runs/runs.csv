run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
slice-place-1,dbe_slice,global placement,35.34,0.00,-9.23,0,,8126,slice-place-1.rst
slice-route-1,dbe_slice,detailed route,17.32,0.00,4.53,0,0,8117,slice-route-1.rst
top-place-1,dbe_top,global placement,0.00,0.00,3.36,11857,,80566,top-place-channels.rst
top-place-2,dbe_top,global placement,0.00,0.00,,1876,,,top-place-channels.rst
top-place-3,dbe_top,global placement,-13.87,-13.87,-2.52,0,,80593,top-place-channels.rst
top-route-1,dbe_top,detailed route,-27.30,-516.26,9.36,0,0,80938,top-route-1.rst
slice-route-2,dbe_slice,detailed route,13.03,0.00,5.03,0,0,8124,slice-route-1.rst
top-route-2,dbe_top,detailed route,0.00,0.00,-4.38,0,0,80944,top-route-2.rst
slice-ir-1,dbe_slice,route and eco,19.18,0.00,6.19,0,0,8085,slice-ir-1.rst
top-route-3,dbe_top,route and eco,0.00,0.00,11.22,0,0,80983,top-route-3.rst
top-route-4,dbe_top,route and eco,-2.09,-2.09,9.97,0,0,,top-route-7.rst
top-route-5,dbe_top,route and eco,2.00,0.00,9.74,0,0,,top-route-7.rst
top-route-6,dbe_top,route and eco,24.46,0.00,11.21,0,0,,top-route-7.rst
top-route-7,dbe_top,route and eco,0.00,0.00,6.64,0,0,80859,top-route-7.rst
flat-timing-1,dbe_top,flat timing,0.00,0.00,2.28,,,,flat-timing-1.rst
clock-report-1,dbe_top,flat clock report,,,,,,,clock-report-1.rst
scan-power-1,dbe_top,scan shift power,,,,,,,scan-power-1.rst
top-route-8,dbe_top,route and eco,0.00,0.00,7.50,0,0,,top-route-7.rst
top-route-9,dbe_top,route and eco,1.83,0.00,11.56,0,0,80911,top-ir-1.rst
top-ir-1,dbe_top,IR drop,,,,,,,top-ir-1.rst
slice-ir-2,dbe_slice,route and eco,11.97,0.00,6.46,0,0,8081,slice-ir-1.rst
top-route-10,dbe_top,route and eco,0.00,0.00,11.07,0,0,81021,top-ir-1.rst
top-route-11,dbe_top,route and eco,0.00,0.00,11.07,0,0,81022,top-ir-1.rst
top-route-12,dbe_top,route and eco,0.00,0.00,11.79,0,0,81163,top-route-12.rst
top-route-13,dbe_top,route and eco,0.00,0.00,7.90,0,0,81028,top-route-13.rst
top-route-14,dbe_top,eco,0.00,0.00,6.57,0,0,81048,top-route-14.rst
release-1,dbe_top,make signoff (both levels),0.00,0.00,4.61,0,0,81048,release-1.rst
flat-timing-2,dbe_top,flat timing on release-1 layouts (4 of 8 modes and corners),0.00,0.00,7.43,,,,flat-timing-2.rst
release-2,dbe_top,make signoff from empty (both levels),0.00,0.00,4.61,,,,release-2.rst
release-3,dbe_top,make signoff --release from empty (both levels),0.00,0.00,4.61,,0,81048,release-3.rst
handoff-2,dbe_top,make handoff on release-3 layouts (abstract keep-out; bumps; SDC corners),,,,,,,handoff-2.rst
eco-bench-1,dbe_top_eco1,ring_stop run on 1.0 and 1.1 RTL,,,,,,,eco-bench-1.rst
eco1-1,dbe_top_eco1,eco stage and whole sign-off --record,0.00,0.00,4.61,0,0,,eco1-1.rst
handoff-3,dbe_top_eco1,make handoff of both revisions,,,,,,,handoff-3.rst
release-11,dbe_top_eco1,make signoff --release of both revisions (second invocation in the build of the first),0.00,0.00,4.61,,0,,release-11.rst
revision-equiv-1,dbe_top,equivalence of 2.0's synthesized top with 1.1's final netlist (marks set back: equal; own marks: different),,,,,,,revision-equiv-1.rst
correlation-1,dbe_top,flow slack against sign-off before (1.0 flow) and after (sign-off parasitics in the flow),,,,,,,correlation-1.rst
spin-20,dbe_top,2.0 from RTL: eco on sign-off parasitics and whole sign-off --record of both levels,0.00,0.00,11.65,0,0,81031,spin-20.rst
power-1,dbe_top,workload power of 2.0 by unit and by kind,,,,,,,power-1.rst
release-20,dbe_top,make signoff --release of 2.0 from an empty build at 92507f8,0.00,0.00,11.65,,0,,release-20.rst
top-route-15,dbe_top,2.0 with release 1.0 pins at 8d67330: eco and sign-off --only slack electrical,-17.32,-47.83,11.73,0,0,,top-route-15.rst
top-route-16,dbe_top,2.0 with release 1.0 pins: cause of the 17.3 ps miss and the 20.8 um channel between the slice rows (8d1e0e9),13.4,0.00,10.3,0,0,,top-route-16.rst
spin-21,dbe_top,released 2.0: whole sign-off --record of both levels on the layout of 07a503c,13.83,0.00,10.28,0,0,,spin-21.rst
power-2,dbe_top,workload power of released 2.0 by unit and by kind,,,,,,,power-2.rst
release-22,dbe_top,make signoff --release of 2.0 from an empty build at f648d04 (release-21 at 259a55e gave the same files; its log was lost),13.83,0.00,10.28,,0,,release-22.rst
handoff-4,dbe_top,make handoff of release 2.0 in the build of release-22,,,,,,,handoff-4.rst
correlation-2,dbe_top,flow slack against sign-off on the released top,,,,,,,correlation-2.rst
bench-frames-1,dbe_top,tests of the STATUS count and of frames of one sample: fail on the RTL of bc7f6f9 and pass on b828b3f,,,,,,,bench-frames-1.rst
top-route-17,dbe_top,both slice channels at 9.984 um with the slice rebuilt and its scan_en budget at 400 ps (00b8bb0),13.98,0.00,10.39,0,0,81040,top-route-17.rst
spin-22,dbe_top,whole sign-off --record of both levels on the top-route-17 layout (e17dbd6) and the own checks,0.00,0.00,12.03,0,0,,top-route-17.rst
correlation-3,dbe_top,flow slack against sign-off on the spin-22 layout,,,,,,,correlation-3.rst
release-23,dbe_top,make signoff --release of fbd3ad1 from an empty build: both sign-offs passed with the top counting slices at 47.7 mW; stopped during its own checks,0.00,0.00,12.03,,0,,release-24.rst
release-24,dbe_top,make signoff --release of 2.1 from an empty build at 8ad4b55,0.00,0.00,12.03,,0,,release-24.rst
handoff-5,dbe_top,make handoff of release 2.1 in the build of release-24,,,,,,,handoff-5.rst
