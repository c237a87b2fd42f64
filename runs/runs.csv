run,design,stage,cells,registers,cell_area_um2,wns_ps,tns_ps,hold_ps,overflow,drc,note
p1,units to parser and digests,global placement,75633,11543,10598,-3888,-1544918,-159,,,digest lanes combinational from parser stage 4 and back
p2,parser rewritten,global placement,58970,9170,8247,-102,-18818,-160,,,gate latency model set every gated flop 220 ps early
p3,gate latency model mended,global placement,58970,9170,8247,-57,-80813,-6,,,full adder carry chains in the per-offset sums
p4,full adder cell barred,global placement,62249,9170,8432,0.3,0,-6,,,met at placement
f1,all units (placement and recall in progress),global placement,97060,17755,13592,-257,-98215,-6,,,placement hold path misses by 329 ps at synthesis and relaxes the whole clock
f2,all units; record queue of 32 and bank spill table,global placement,112046,21258,15750,-239,-346262,-6,,,stitching needs 74 clk_core chains; placed with 80 in a build copy of the package
f3,all units as committed; package with 64 chains,global placement,103141,18810,14442,-234,-344289,-6,,,clk_core chains at exactly 300 flops; the next synthesis of 18863 flops needs 65
