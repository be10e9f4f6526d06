run,level,stage,rtl,queues,synth_cells,placed_cells,utilization_pct,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,record
001a,ccu_port,place,94f5f77,64,41196,46954,76.5,22.9,0,,,,7441.8,001-queues.rst
001b,ccu_port,place,94f5f77,48,32995,36817,76.0,25.0,0,,,,6178.7,001-queues.rst
001c,ccu_port,place,94f5f77,47,,36687,75.9,-77.5,-121.2,,,,6124.6,001-queues.rst
001d,ccu_port,place,94f5f77,46,31997,35990,76.1,-79.0,-90.6,,,,6035.2,001-queues.rst
001e,ccu_port,place,94f5f77,44,31080,34984,75.9,-77.5,-173.6,,,,5885.2,001-queues.rst
001f,ccu_port,place,94f5f77,40,29000,32496,75.8,-77.5,-118.2,,,,5568.7,001-queues.rst
002a,ccu_top,place,before 812ef7f,64,97218,144909,72.3,-824.1,-2076310,,,,23560.4,002-first-placement.rst
002b,ccu_top,place,812ef7f,64,98438,138736,,-1440.8,-4762973,,,,,002-first-placement.rst
002c,ccu_top,place,812ef7f,64,98438,157136,63.4,-444.6,-349172,,,,25689.9,002-first-placement.rst
002d,ccu_top,place,94f5f77,64,94878,152194,64.4,-492.7,-296460,,,,25062.4,002-first-placement.rst
003a,ccu_port,place,6ed23e9,46,31997,35990,76.1,-79.0,-90.6,,,,6035.2,003-chain-order.rst
003b,ccu_port,place,6ed23e9,46,31997,35940,76.2,33.5,0,,,,6042.0,003-chain-order.rst
003c,ccu_top,place,6ed23e9,46,94878,150900,64.3,-398.2,-224635,,,,24833.8,003-chain-order.rst
004a,ccu_top,place,6ed23e9,46,94878,152077,64.4,-297.8,-220928,,,,24901.3,004-link-cluster.rst
004b,ccu_top,place,6ed23e9,46,94878,141917,64.2,-1166.9,-2015889,,,,24766.3,004-link-cluster.rst
004c,ccu_top,place,6ed23e9,46,94878,138252,62.3,-256.8,-177591,,,,23285.7,004-link-cluster.rst
004d,ccu_top,place,6ed23e9,46,94878,,62.1,-384.5,-226380,,,,23113.6,004-link-cluster.rst
004e,ccu_top,place,6ed23e9,46,94878,139076,62.5,-248.2,-131654,,,,23454.8,004-link-cluster.rst
004f,ccu_top,place,6ed23e9,46,94878,,,-268.9,-178398,,,,,004-link-cluster.rst
004g,ccu_top,place,6e51a19,46,95339,139289,62.4,-281.6,-114118,,,,23349.8,004-link-cluster.rst
004h,ccu_top,place,6e51a19,46,95339,139386,62.5,-223.2,-87782,,,,23452.7,004-link-cluster.rst
005a,ccu_top,place,6e51a19,46,95339,139386,62.5,-223.2,-87782,,,,23452.7,005-parking-timing.rst
005b,ccu_top,place,2b1849e,46,95129,139716,62.6,-223.6,-75095,,,,23531.7,005-parking-timing.rst
005c,ccu_port,place,62dc809,46,31997,35923,76.1,25.9,0,,,,6037.5,005-parking-timing.rst
005d,ccu_top,place,62dc809,46,97944,140572,62.1,-137.3,-37359,,,,24364.5,005-parking-timing.rst
005e,ccu_top,place,62dc809 with a count stage,46,98039,141435,62.5,-156.4,-56710,,,,24686.8,005-parking-timing.rst
005f,ccu_top,place,62dc809 with walker lookups,46,99025,142845,62.6,-175.0,-77860,,,,24776.9,005-parking-timing.rst
005g,ccu_top,place,ded95f3,46,98426,141745,62.5,-119.6,-25059,,,,24672.8,005-parking-timing.rst
005h,ccu_top,place,ded95f3 with the walker registered apart,46,99480,143090,63.0,-181.3,-57013,,,,25053.3,005-parking-timing.rst
006a,ccu_port,cts,ded95f3,46,32020,,82.1,0.0,0,-87.3,,,6507.0,006-first-layout.rst
006b,ccu_port,final,ded95f3,46,32020,41743,83.2,7.1,0,-1.5,0,0,6552.4,006-first-layout.rst
006c,ccu_port,signoff,ded95f3,46,32020,41743,83.2,4.0,0,2.6,0,0,6552.4,006-first-layout.rst
006d,ccu_top,cts,ded95f3 with SRAM clocks on leaf inputs,46,98280,,,,,-329.1,,,,006-first-layout.rst
006e,ccu_top,cts,ded95f3 with a buffer at each SRAM clock pin,46,98280,,,-182.5,,-47.4,,,,006-first-layout.rst
006f,ccu_top,cts,ded95f3,46,98280,178432,67.0,-154.6,-59381.7,-80.1,,,,006-first-layout.rst
006g,ccu_top,groute,ded95f3,46,98280,178432,67.0,,,,32% of die over capacity,,,006-first-layout.rst
006h,ccu_top,groute,ded95f3 with pins placed again,46,98280,136808,62.7,,,,30% of die over capacity,,,006-first-layout.rst
006i,ccu_top,groute,ded95f3 with 14 um data SRAM pin channels (scratch floorplan),46,98280,135777,62.1,-143.3,,,29% of die over capacity (centre column),,,006-first-layout.rst
007a,ccu_top,place,ded95f3 with the flow of 2048652,46,98280,135632,51.1,-169.9,-11619.9,,21% of die over capacity (162171 tracks over 115%),,24407.5,007-top-route.rst
007b,ccu_top,cts,ded95f3 with the flow of 2048652,46,98280,164951,52.7,-196.1,-121536.9,-22.7,23% of die over capacity (200912 tracks over 115%),,25872.7,007-top-route.rst
007c,ccu_top,route,ded95f3 with the flow of 2048652,46,98280,164951,,-529.2,-1198021.6,-100.6,,608725,,007-top-route.rst
007d,ccu_top,eco,ded95f3 with the flow of dadada2,46,98280,181739,,-520.0,-1160381.1,-35.6,,633690,,007-top-route.rst
007e,ccu_top,final,ded95f3 with the flow of dadada2,46,98280,181739,53.7,-520.0,-1114032.5,-18.5,,633690,26901.7,007-top-route.rst
007f,ccu_top,signoff,ded95f3 with the flow of dadada2,46,98280,181739,53.7,-446.8,,-38.4,,1738 LVS shorts,26901.7,007-top-route.rst
008a,ccu_port,signoff,e83463c with the flow of 006c,46,32020,41743,83.2,4.0,0,2.6,0,0,6552.4,008-top-outline.rst
008b,ccu_top,route,e83463c with the flow of 8e8d3f9 and a 108 um least band (trial),46,98280,168873,,-440.5,-738183.8,-113.6,32638 tracks lacking with a fifth held back,21341,,008-top-outline.rst
008c,ccu_top,place,e83463c with the flow of 8e8d3f9 and the upper strip (trial),46,98280,141641,38.2,-177.2,-18777.4,,316 tracks lacking with a fifth held back,,25110.7,008-top-outline.rst
008d,ccu_top,eco,e83463c with the flow of f40b4ed,46,98280,190781,40.3,-150.3,,-29.8,,4184,27912.9,008-top-outline.rst
008e,ccu_port,final,e83463c with the flow of 73d07b5,46,32020,39458,81.6,9.1,0,-1.5,,0,6473.2,008-top-outline.rst
008e,ccu_top,final,e83463c with the flow of 73d07b5,46,98280,191988,41.1,-159.1,-167098.7,-25.0,,4,28936.3,008-top-outline.rst
008f,ccu_port,signoff,e83463c with the flow of 73d07b5,46,32020,39458,81.6,17.9,0,6.4,0,0,6429.6,008-top-outline.rst
009a,ccu_top,final,e83463c with the flow of 2bb6c43,46,98280,186905,39.9,-153.4,-295221.1,-13.4,,4,27436.8,009-pins-and-shift-clocks.rst
009a,ccu_port,signoff,e83463c with the flow of 73d07b5 (layout of 008e),46,32020,39458,81.6,17.9,0,6.4,0,0,6429.6,009-pins-and-shift-clocks.rst
009b,ccu_top,final,e83463c with the flow of 2bb6c43 and the link SRAM gap and inner pairs (trial),46,98280,185205,39.9,-246.6,-288612.2,-6.2,,0,27418.1,009-pins-and-shift-clocks.rst
009c,ccu_top,place,e83463c with the flow of 73d07b5 and higher repair effort (trial),46,98280,141990,38.3,-155.6,-39194.9,,,,25319.9,009-pins-and-shift-clocks.rst
009d,ccu_top,cts,e83463c with the flow of 2bb6c43 and SRAM clock delay (trial),46,98280,,,,,,,,,009-pins-and-shift-clocks.rst
009e,flat,final,e83463c with the flow of 2bb6c43 and the flat timing of 6194e44,46,,,,-153.4,-291699.6,-100.6,,,,009-pins-and-shift-clocks.rst
009f,ccu_port,final,e83463c with the flow of 6194e44,46,32020,41232,82.1,8.0,0,1.0,,0,6507.3,009-pins-and-shift-clocks.rst
009f,ccu_top,final,e83463c with the flow of 6194e44,46,98280,184141,39.9,-130.4,-294440.7,-36.3,,0,27332.9,009-pins-and-shift-clocks.rst
009f,flat,final,e83463c with the flow of 6194e44,46,,,,-130.4,-283029.6,-74.7,,,,009-pins-and-shift-clocks.rst
010a,ccu_port,final,e83463c with the flow of e8f2448 (trial copy of the keep-outs),46,32020,40691,81.7,9.5,0,4.1,,0,6479.2,010-keep-outs-and-allocator.rst
010a,ccu_top,final,e83463c with the flow of e8f2448 (trial),46,98280,184741,39.9,-163.2,-297409.3,-17.2,,0,27380.6,010-keep-outs-and-allocator.rst
010b,ccu_top,place,a8b30a8 on the partition views of 009f (trial),46,98744,142582,38.3,-92.2,-5393.2,,,,25279.6,010-keep-outs-and-allocator.rst
010c,ccu_port,final,a8b30a8,46,32020,40691,81.7,9.5,0,4.1,,0,6479.2,010-keep-outs-and-allocator.rst
010c,ccu_top,place,a8b30a8,46,98744,142646,38.4,-67.8,-5890.5,,,,25397.4,010-keep-outs-and-allocator.rst
010c,ccu_top,final,a8b30a8,46,98744,188782,40.5,-101.6,-145357.5,-39.4,,0,28234.7,010-keep-outs-and-allocator.rst
010d,ccu_port,signoff,a8b30a8 (layout of 010a and 010c),46,32020,40691,81.7,12.6,0,6.1,0,0,6435.6,010-keep-outs-and-allocator.rst
010g,ccu_top,signoff (lvs),a8b30a8 (layout of 010c),46,98744,188782,40.5,,,,,0,28234.7,010-keep-outs-and-allocator.rst
011b,flat,final (flat timing),a8b30a8 (layouts of 010c),46,,,,-96.7,-139569.2,-149.5,,,,011-chain-pins-and-order.rst
011c,ccu_top,place,a8b30a8 with the chain pins under the partitions,46,98744,143394,38.4,-19.8,-198.5,,,,25447.2,011-chain-pins-and-order.rst
011d,ccu_top,place (placement seed 2),a8b30a8 with the chain pins under the partitions,46,98744,142047,38.3,-38.2,-1937.9,,,,25256.8,011-chain-pins-and-order.rst
011f,ccu_top,final,a8b30a8 with the chains reordered (placement of 010c),46,98744,166239,39.4,-123.6,-175143.1,-14.3,,0,26685.7,011-chain-pins-and-order.rst
011g,ccu_top,final,a8b30a8 with chain pins and reorder,46,98744,165902,39.2,-240.1,-212704.4,-30.0,,0,26427.4,011-chain-pins-and-order.rst
011h,ccu_top,final,a8b30a8 with the chain pins only,46,98744,189992,40.5,-112.8,-128677.5,-11.9,,0,28182.3,011-chain-pins-and-order.rst
011i,ccu_top,final,a8b30a8 with chain pins; reorder; second ECO round,46,98744,169337,39.3,-76.8,-164711.0,-35.9,,0,26632.8,011-chain-pins-and-order.rst
011a,ccu_top,signoff (partial; grid placement power pass),bf04600 (layout of 010c),46,98744,188782,40.5,,,,,,28234.7,011-chain-pins-and-order.rst
011e,ccu_top,cts (stopped; useful skew trial),a8b30a8 with useful skew (placement of 010c),46,98744,,,,,,,,,011-chain-pins-and-order.rst
012e,ccu_top,bench (drain_streams and recovery_hold fail before 66287a4 and pass on it),66287a4,46,,,,,,,,,,012-drain-streams-recovery-and-shift-clocks.rst
012a,ccu_port,final,66287a4 (flow of 89226bb),46,32480,41577,82.0,10.6,0.0,3.3,,0,6504.9,012-drain-streams-recovery-and-shift-clocks.rst
012a,ccu_top,place,66287a4 (flow of 89226bb),46,98744,142773,37.8,-33.2,-1427.0,,,,,012-drain-streams-recovery-and-shift-clocks.rst
012a,ccu_top,final,66287a4 (flow of 89226bb),46,98744,176583,39.4,-86.7,-101646.7,-24.6,,0,27052.2,012-drain-streams-recovery-and-shift-clocks.rst
012b,ccu_port,signoff (partial; see the excerpt),66287a4 (layout of 012a),46,32480,41577,82.0,11.6,,5.9,,,6504.9,012-drain-streams-recovery-and-shift-clocks.rst
012c,ccu_top,scripts (clocks hold buffers SLVT utilization),66287a4 (layout of 012a),46,98744,176583,39.4,,,,,,27052.2,012-drain-streams-recovery-and-shift-clocks.rst
012d,ccu_top,flat timing,66287a4 (netlists of 012a),46,,,,-84.6,-97729.5,-63.5,,,,012-drain-streams-recovery-and-shift-clocks.rst
012f,ccu_top,signoff (partial; ir solver VDD 3.53% before the verdict; slack and electrical not reported at the commit; lvs killed for memory),66287a4 (layout of 012a),46,98744,176583,39.4,,,,,,27052.2,012-drain-streams-recovery-and-shift-clocks.rst
013e,ccu_top,bench (few_ports fails before e77cf47 in all three cases and on it in the three-port case),e77cf47,46,,,,,,,,,,013-stream-balance.rst
013a,ccu_port,final,e77cf47 (flow of 89226bb),46,32615,41687,82.1,3.4,0.0,1.8,,0,6532.6,013-stream-balance.rst
013a,ccu_top,place,e77cf47 (flow of 89226bb),46,99465,144627,38.6,-57.8,-5780.0,,,,,013-stream-balance.rst
013a,ccu_top,final,e77cf47 (flow of 89226bb),46,99465,174955,40.0,-175.9,-157206.5,-6.5,,0,27384.8,013-stream-balance.rst
013b,ccu_port,signoff (whole; coverage and mutants do not measure while few_ports fails),e77cf47 (layout of 013a),46,32615,41687,82.1,11.3,,5.2,,,6532.6,013-stream-balance.rst
013c,ccu_top,scripts (clocks hold buffers SLVT utilization),e77cf47 (layout of 013a),46,99465,174955,40.0,,,,,,27384.8,013-stream-balance.rst
013d,ccu_top,flat timing,e77cf47 (netlists of 013a),46,,,,-184.5,-164580.0,-50.1,,,,013-stream-balance.rst
013s,ccu_top,bench sweep (18 inputs of each workload),e77cf47,46,,,,,,,,,,013-stream-balance.rst
013f,ccu_top,signoff (whole run under way at the commit),e77cf47 (layout of 013a),46,99465,174955,40.0,,,,,,27384.8,013-stream-balance.rst
014a,ccu_port,final,c243e3b (flow of d8e5c20),46,32140,40961,82.1,6.6,0.0,1.1,,0,6557.1,014-aged-recovery-and-top-timing.rst
014a,ccu_top,place,c243e3b (flow of d8e5c20),46,98683,143203,38.0,-18.4,-371.3,,,,,014-aged-recovery-and-top-timing.rst
014a,ccu_top,final,c243e3b (flow of d8e5c20),46,98683,168595,39.0,-120.1,-125400.0,-6.8,,0,27016.0,014-aged-recovery-and-top-timing.rst
014b,ccu_port,signoff (whole; every check passes but record),c243e3b (layout of 014a),46,32140,40961,82.1,13.3,,5.2,,,6513.5,014-aged-recovery-and-top-timing.rst
014c,ccu_top,scripts (clocks hold buffers SLVT utilization),c243e3b (layout of 014a),46,98683,168595,39.0,,,,,,27016.0,014-aged-recovery-and-top-timing.rst
014d,ccu_top,flat timing,c243e3b (netlists of 014a),46,,,,-120.1,-124076.5,-83.0,,,,014-aged-recovery-and-top-timing.rst
014e,ccu_top,bench (recovery_late fails before c243e3b and passes on it),c243e3b,46,,,,,,,,,,014-aged-recovery-and-top-timing.rst
014g,ccu_top,final,c243e3b (flow of 7029cec),46,98683,166781,38.8,-121.4,-72445.1,-9.2,,0,26741.1,014-aged-recovery-and-top-timing.rst
014i,ccu_top,scripts (clocks hold buffers SLVT utilization),c243e3b (layout of 014g),46,98683,166781,38.8,,,,,,26741.1,014-aged-recovery-and-top-timing.rst
014j,ccu_top,flat timing,c243e3b (netlists of 014g),46,,,,-121.4,-65512.5,-8.2,,,,014-aged-recovery-and-top-timing.rst
014s,ccu_top,bench sweep (18 inputs of each workload),c243e3b,46,,,,,,,,,,014-aged-recovery-and-top-timing.rst
014t,ccu_top,bench scratch copy (other drain placements and ports 0 to 2),c243e3b,46,,,,,,,,,,014-aged-recovery-and-top-timing.rst
014n,ccu_port,signoff --only bench coverage mutants (bench of 4326bd8; top: bench and coverage),c243e3b,46,,,,,,,,,,014-aged-recovery-and-top-timing.rst
014h,ccu_top,signoff (whole run stopped by the machine's memory limit after seven checks passed),c243e3b (layout of 014g),46,98683,166781,38.8,,,,,,26741.1,014-aged-recovery-and-top-timing.rst
014m,ccu_top,signoff (layout and timing checks only; under way at the commit),c243e3b (layout of 014g),46,98683,166781,38.8,,,,,,26741.1,014-aged-recovery-and-top-timing.rst
