run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,note
pdn-m8-over-m6,a747c61-dirty,power_grid,,,,,,,stand-in RTL; PDN-0179 with M8 off the M6 straps; connected with M8 laid over them
equivalence-x,a747c61-dirty,place,,,,,,,stand-in RTL; no answer with x held to the RTL; equivalent in 11 s with x free
outline-allowance,a747c61-dirty,place,44.1,0,-5.8,,,8493,first placement 51.9% before and 50.5% after the 4% allowance
vt-choice,e31e7d2-dirty,place,30.0,0,-6.2,,,8579,RVT alone
vt-choice,e31e7d2-dirty,place,44.1,0,-5.8,,,8493,RVT and LVT; 8.1% LVT; chosen
clock-gating,e31e7d2-dirty,synth,-6,,,,,6969,root gates only; 45610 cells; chosen
clock-gating,e31e7d2-dirty,synth,3,,,,,6631,283 inferred gates; 42661 cells
place-first-rtl,e31e7d2-dirty,place,36.5,0,-5.7,,,8484,root gates at the clk pin; equivalent to the RTL; early checks passed
header-depth-128,7ef26fe,synth,-264,-142880,,,,12597,HDR_BYTES 128; 45494 cells
header-depth-160,7ef26fe,synth,-235,-104274,,,,13187,HDR_BYTES 160; 49088 cells
header-depth-176,7ef26fe,synth,-155,-57881,,,,13488,HDR_BYTES 176; 50833 cells; chosen
header-depth-192,7ef26fe,synth,-173,-107885,,,,13800,HDR_BYTES 192; 53433 cells
