run,date,commit,level,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
tile-synth-1,2026-12-20,uncommitted,sma_tile,synthesis,,,,,,16967,2984.9,first full synthesis of the tile RTL at LANES 8; synthesis estimates the clock missed by 30 ps
tile-place-1,2026-12-20,uncommitted,sma_tile,placement,-3.8,-3.8,,,,,3528,same netlist; ideal clock at SS with OCV and uncertainty; worst end in the adder tree
tile-place-2,2026-12-20,uncommitted,sma_tile,placement,-0.6,-0.6,,,,18588,3525,later tile RTL (17036 cells from synthesis); 53% utilization; see tile-place-2.rst
tile-place-3,2026-12-20,uncommitted,sma_tile,placement,-11.9,-11.9,,0,,18547,3546,tile RTL after a change to the selectors (17015 cells from synthesis); worst end in the adder tree; a trial global route on M2 to M5 left no overflow
tile-synth-2,2026-12-20,d1c2630,sma_tile,synthesis,,,,,,18310,3181.9,LANES 10 chosen as nearest the planned 26000 cells (17015 at 8; 17865 at 9)
tile-place-4,2026-12-20,d1c2630,sma_tile,placement,9.3,0.0,,,,,3763,LANES 10; 54% utilization; worst end in the multipliers (E8)
top-synth-1,2026-12-20,uncommitted,sma_top,synthesis,,,,,,22179,3579.7,first synthesis of the top RTL with the placed tile (LANES 10) as a timing view; 22161 standard cells and 18 macros; slack -376 ps with ideal wires before layout repair
top-place-1,2026-12-20,uncommitted,sma_top,placement,-297.1,-19473.9,-5.2,0,,64756,9379,channels 5.5 by 5.4 um around the LANES 8 tile; no setup repair; worst ends in a_ready and the credit counters behind win_credit
top-place-2,2026-12-20,uncommitted,sma_top,placement,20.3,0.0,-5.3,0,,59562,8114,setup repair added after repair_design; LANES 10 tile; channels 5.7 by 5.4 um; 3% of the die over routing capacity at global route
top-place-3,2026-12-20,uncommitted,sma_top,placement,28.7,0.0,-5.3,0,,56600,7408,column channels widened to 8.3 um; die 461.8 by 386.6 um; 17.7% of the rows filled; global-route timing +25.8 ps; see top-place-3.rst
top-synth-2,2026-12-20,uncommitted,sma_top,synthesis,,,,,,22296,3589.7,top RTL resynthesized against the routed tile's SS view; 22278 standard cells and 18 macros
top-place-4,2026-12-20,uncommitted,sma_top,placement,36.6,0.0,6.0,0,,58796,8207,routed tile's views; setup from scan_en left out in the flow; 19.7% of the rows filled; global-route timing +14.9 ps; see top-place-4.rst
tile-scan-1,2026-12-20,uncommitted,sma_tile,placement,-11.8,-74.9,,,,20146,3766,eight chains of 677 and 676 flops stitched by location after global placement; scan pins in eighths of the north edge; chain wire 6890 um; see tile-scan-1.rst
tile-cts-1,2026-12-20,uncommitted,sma_tile,clock tree,-33.2,-411.3,-40.9,,,,,tree at the libraries' clock slew aim of 33 ps: 1011 clock buffers; timed at placement before any repair; see tile-cts-2.rst
tile-cts-2,2026-12-20,uncommitted,sma_tile,clock tree,5.2,0.0,6.0,,,,3910,clock slew aim of 55 ps: 356 clock buffers; skew 13.1 ps at SS; hold repair with the delay cells: 858 hold buffers; see tile-cts-2.rst
tile-final-1,2026-12-20,uncommitted,sma_tile,sign-off,15.0,0.0,8.2,0,0,21759,3928,tree at a clock slew aim of 55 ps; routed and filled and streamed; sign-off setup at SS and hold at FF; skew 16.1 ps; of the checks only bench and coverage and mutants and gatesim and record failed; see tile-final-2.rst
tile-equiv-1,2026-12-20,uncommitted,sma_tile,equivalence,,,,,,21954,4030,synthesized and final netlists equivalent to the RTL in 14.6 s each; final with scan_en held at 0 and scan_out removed; see tile-equiv-1.rst
tile-final-2,2026-12-20,uncommitted,sma_tile,sign-off,26.5,0.0,9.1,0,0,21954,4030,clock slew limit of 55 ps as a clock path transition: 649 clock buffers; skew 12.8 ps; latest arrival 243 ps at SS; 57.5% utilization; 25 checks passed; gatesim failed on the top's result FIFO assertion at power-up; see tile-final-2.rst
top-place-5,2026-12-20,uncommitted,sma_top,placement,56.0,0.0,,,,61761,9175,scan flops swapped (6550) and the top's 8 chains stitched by place (818 or 819 flops); tile chains joined to ports 8k+8 to 8k+15; ideal clock
top-cts-1,2026-12-20,uncommitted,sma_top,clock tree,-5.5,-17.2,5.3,,,51231,7717,designed trunk and H-tree; tile pins 237.6 ps; 400 top flops at 540 to 736 ps behind delayed gated trees; see top-cts-1.rst
top-cts-2,2026-12-20,uncommitted,sma_top,clock tree,45.4,0.0,5.1,,,50403,7682,gated trees built first and never delayed; top flops 442.5 to 474.5 ps against a tiles' mean of 457.6 ps; see top-cts-1.rst
top-route-1,2026-12-20,uncommitted,sma_top,final,41.4,0.0,8.8,0,0,51975,8043,first routed top; sign-off setup +50.5 ps but hold at FF -7.8 ps on 64 ends into tiles; clock slew at TT 59.5 of 60 ps; see top-route-1.rst
top-route-2,2026-12-20,uncommitted,sma_top,final,19.7,0.0,6.9,0,0,52509,7745,top RTL with 5977 flops; H centre one channel up; LVT delay buffers; branch moved again after global route; sign-off slack and electrical pass (setup +24.5 ps; hold +7.8 ps)
top-route-3,2026-12-20,uncommitted,sma_top,signoff,26.4,0.0,8.2,0,0,53103,7666,gated trees chosen by slew; whole sign-off: setup +28.1 ps; hold +8.3 ps; clock slew 28.2 ps at TT; drc and lvs pass; fails ir (3.2%) and equiv and rtl (tile scan inputs); see top-signoff-1.rst
top-route-4,2026-12-20,uncommitted,sma_top,final,21.2,0.0,6.8,0,0,53027,7884,M7 straps every 11.88 um; sign-off ir VDD passes and VSS 2.31% at the west SRAM; equiv and rtl pass with scan_in held low; one slew over its limit (371 of 320 ps) on a detoured net; see top-signoff-1.rst
tile-signoff-1,2026-12-20,725c2f1,sma_tile,sign-off,26.5,0.0,9.1,0,0,21954,4000,SIGNOFF PASS: every check of the sign-off command passed; see tile-signoff-1.rst
top-route-5,2026-12-20,c5006e1,sma_top,final,,,,,,57401,,grid of its own over each SRAM (M5 every 1.08 um) and a second repair of the extracted routes; Vt mix from its final DEF (SLVT 21.0%; RVT 59.9%); signed off as run top-signoff-2
top-signoff-2,2026-12-20,c5006e1,sma_top,sign-off,17.6,0.0,12.1,0,0,57401,8480,whole sign-off of the top-route-5 layout with --record: SIGNOFF PASS (29 checks; setup at SS; hold at FF; IR 1.83% on VSS); the flat clock check fails the port register window (480 to 498 ps against 560 to 590 ps); see top-signoff-1.rst
tile-final-3,2026-12-20,a56e63d,sma_tile,final,29.6,0.0,2.8,0,,21977,4029,core sized for 50% after the scan swap (was 51%): die 105.624 by 71.280 um; routed core 56.33% full; sign-off slack run: setup +29.6 ps at SS and hold +2.8 ps at FF; see tile-final-3.rst
tile-final-4,2026-12-20,uncommitted,sma_tile,final,26.2,0.0,5.2,0,,22108,4042,hold margin of 10 ps at the tree and after global route (was 5); routed core 56.52% full; sign-off slack run: setup +26.2 ps at SS and hold +5.2 ps at FF; Vt SLVT 7.3% RVT 76.8%; see tile-final-3.rst
top-route-6,2026-12-20,uncommitted,sma_top,final,-17.3,-1929.4,13.3,0,,67785,,root delay buffer (tiles' flops at 506 ps at the tree) and the 926 port registers on a branch of their own 35 ps after the tiles' mean; setup repair without threshold swaps (SLVT 19.9%); setup missed at the activation inputs behind hold padding; not signed off; see top-route-6.rst
top-route-7,2026-12-20,89eecac,sma_top,final,31.8,0.0,13.3,0,,65125,,root delay (tiles' flops at 505 ps at the tree) and the top at the tiles' mean; flat: latest flop 552.3 ps; skew 35.3 ps at SS; port registers 523.6 to 545.2 ps (all under 560); port timing against the neighbours: input setup -30.0 ps at SS; the rest passes; SLVT 20.7%
top-route-8,2026-12-20,uncommitted,sma_top,final,23.1,0.0,9.1,0,,64701,,tiles' flops at 539 ps at the tree and the top 10 ps after them; flat: latest flop 585.1 ps; skew 33.2 ps at SS and 38.5 ps at FF; port registers 557.7 to 581.2 ps (21 of 926 under 560); port timing: input setup -4.9 ps at SS; the rest passes; SLVT 20.7%; sign-off's slack; electrical and clock checks alone passed (setup +22.0 ps; hold +9.4 ps)
top-route-9,2026-12-20,uncommitted,sma_top,final,16.1,0.0,12.5,0,,65041,,tiles' flops aimed at 538 ps with each root buffer sized; the top's latest flop at 592.3 ps late-derated in the layout's extracted timing: over the 590 ps limit; targets lowered to 532 ps and 6 ps
top-route-10,2026-12-20,uncommitted,sma_top,global route,,,,0,,,,tiles' flops aimed at 532 ps but 542 ps reached (the root buffers sized once); as late as top-route-9 at global route; stopped; the root now sizes its buffers until within 3 ps
top-route-11,2026-12-20,8cf6972,sma_top,final,18.0,0.0,11.5,0,,64723,,tiles' flops at 537 ps at the tree and the top 8 ps after them; latest top flop 581.8 ps late-derated in the layout's extracted timing; SLVT 20.8%; the settings of the release run; see top-route-8.rst
tile-signoff-2,2026-12-21,8cf6972,sma_tile,sign-off,26.2,0.0,5.2,0,0,22108,4012,make signoff on a clean checkout (the release run): SIGNOFF PASS (26 checks); IR 0.36%; utilization 56.52%; layout identical to tile-final-4; see top-signoff-3.rst
top-signoff-3,2026-12-21,8cf6972,sma_top,sign-off,16.2,0.0,11.0,0,0,64723,9328,make signoff on a clean checkout (the release run): SIGNOFF FAIL on ir alone (VSS 2.45% at the middle of the north edge; VDD 1.46%); 28 checks passed; layout identical to top-route-11; see top-signoff-3.rst
top-route-12,2026-12-21,uncommitted,sma_top,final,1.4,0.0,12.0,0,,65267,,trial: M7 straps 0.864 um wide for 0.544 on the release settings; sign-off ir alone: VSS 2.23% (2.45% in top-signoff-3) at the middle of the north edge; flow setup +1.4 ps and latest top flop 594.7 ps; not kept; see top-route-12.rst
share-check-1,2026-12-21,f84e3ad,sma_tile sma_top,final,,,,,,,,flow code shared by both levels and both levels rebuilt from RTL: every DEF and every netlist identical to the release run; tile GDS identical and top GDS identical but for its dates; tile setup +19.5 ps at SS and hold +5.7 ps at FF; top +18.0 ps and +11.5 ps; see share-check-1.rst
tile-views-1,2026-12-21,0df6a28,sma_tile,views,,,,,,,,hand-off views from tile-signoff-2's layout; SDC by mode with the reference register's arrival measured by the open timer (func at SS: mean 211.3 ps; early 192.4; late 230.3); views check at SS: 18 items pass and worst slack as under the committed SDC within 0.001 ps; see top-views-1.rst
top-views-1,2026-12-21,0df6a28,sma_top,views,,,,,,,,hand-off views from top-signoff-3's layout; netlist without taps and fill; SDC by mode (func at SS: mean 525.0 ps; early 487.8; late 562.2; shift counts 275 ungated registers); views check at SS: 18 items pass; the registers' mean spread had missed setup by 1.1 ps; see top-views-1.rst
top-ir-1,2026-12-21,uncommitted,sma_top,sign-off ir,,,,,,,,tiles counted without power (no tile run in the copy); figures too low and not results; release layout with the M7 straps doubled over the band (not routed around); chip's last VSS strap 40 um below the north edge: VSS 2.03% and VDD 1.15%; see top-ir-3.rst
top-ir-2,2026-12-21,uncommitted,sma_top,sign-off ir,,,,,,,,tiles counted without power (no tile run in the copy); figures too low and not results; release layout with four times the M7 straps over the band; last VSS strap 40 um below the north edge: VSS 1.59% and VDD 0.72%; see top-ir-3.rst
top-ir-3,2026-12-21,uncommitted,sma_top,sign-off ir,,,,,,,,tiles counted without power (no tile run in the copy); figures too low and not results; as top-ir-2 with the last VDD strap 40 um below the north edge: VDD 1.15% and VSS 1.13%; see top-ir-3.rst
top-route-13,2026-12-21,uncommitted,sma_top,final,17.6,0.0,-1.6,0,,65258,9765,clock branches split at the root (tiles' trunk; top; input registers 20 ps early); band straps doubled; flow extraction: tile pins 306.6 to 319.1 ps (row 1 11 ps late); top flops 526 to 566 ps; latest top flop 606.2 ps late-derated; see top-route-17.rst
top-route-14,2026-12-21,uncommitted,sma_top,final,-3.4,-3.4,13.0,0,,59228,9104,trial: the top's clock gates on a branch of their own and every clock cell LVT; branches aimed again at global route; top flops 525 to 576 ps; the gates' branch 17 ps before the flops' once extracted; dropped; see top-route-17.rst
top-route-15,2026-12-21,uncommitted,sma_top,detailed route,,,,,,,,trial: H-tree nets at twice the width and spacing; trim buffers on rows 0 and 2; buffers off the M6 straps; stopped in detailed routing to drop the gates' branch
top-route-16,2026-12-21,uncommitted,sma_top,final,5.8,0.0,6.1,0,,67303,9782,single top branch; LVT clock cells; H-tree rules and trims; band straps four times; outputs held for the neighbours at 370 ps FF; branches aimed again at global route: top flops 519 to 589 ps and latest 631 ps late-derated; sign-off slack: setup +16.8 ps at SS and hold -1.7 ps at FF (rst_n to ports_enable); sign-off reads tile pins 11 to 21 ps later than the flow; see top-route-17.rst
top-route-17,2026-12-21,4fdea43,sma_top,final,-0.6,-0.6,10.7,0,,,,branches aimed at the tree stage only (tiles 487 ps; top 28 ps after); sign-off slack PASS (36 of 36 items); tile pins 310 to 325 ps in sign-off's extraction; latest top flop 571.2 ps in the flow's; port timing: input setup -30.6 ps at SS (a_data[414] behind five hold buffers): the one input tree ran 40 ps after the top at FF; see top-route-17.rst
top-route-18,2026-12-21,b721217,sma_top,clock tree,,,,,,,,input registers in groups by edge each aimed by its mean; stopped after the tree stage: the weight registers behind clock gates of 128 flops stood 33 ps after the top's mean at SS and took hold cells; see top-route-20.rst
top-route-19,2026-12-21,b721217,sma_top,final,1.0,0.0,8.8,0,,60599,9105,input groups aimed by their latest register 8 ps before the top's mean; clock gates made LVT before the tree; flow extraction: top flops 489 to 528 ps; west inputs 450 to 463 ps (aimed at 504); port timing on the flow's parasitics: input setup -48.0 ps at SS (w_valid to the w_ready register); see top-route-20.rst
top-route-20,2026-12-21,c4d2853,sma_top,final,-2.9,-13.9,9.4,0,,67856,9691,west inputs offset by 41 ps at the tree; inputs' hold repaired after global routing; flow extraction: top flops 484 to 528 ps and latest 566.2 ps late-derated; tile pins 276 to 287 ps; the global routes' estimate still read the west inputs 74 ps late and hold repair padded them: input setup -56.7 ps at SS against the neighbours (flow's parasitics); sign-off run top-signoff-5 stopped it; see top-route-20.rst
top-route-21,2026-12-21,20fb017,sma_top,final,-0.6,-0.6,10.7,0,0,60829,,the committed flow of 20fb017 rebuilt the top at four threads: every stage's DEF and the netlist byte for byte those of top-route-17; see top-signoff-4.rst
top-signoff-4,2026-12-21,20fb017,sma_top,sign-off,6.7,0.0,8.3,0,0,60829,9013,whole sign-off run in the development build folder: SIGNOFF FAIL on clocks (port skew 50.1 ps at SS against 44.45 ps: stream input registers too early) and on two items of the run itself (tiles' power left out; no tile run for levels); slack; electrical; drc; lvs and goals pass; own checks: insertion 574.1 ps and skew 85.0 ps pass; port timing -30.6 ps fails; not recorded in signoff.csv; see top-signoff-4.rst
top-ir-4,2026-12-21,20fb017,sma_top,sign-off ir,,,,,,,,top-route-21 with the tile's own run in place (127 mW in all); chip's last VSS strap 40 um below the north edge: VSS 1.60% and VDD 0.90%; both within 2%; see top-signoff-4.rst
top-ir-5,2026-12-21,20fb017,sma_top,sign-off ir,,,,,,,,as top-ir-4 with the last VDD strap 40 um below the north edge (signoff/sma_top_vdd_north.toml): VDD 1.22% and VSS 1.04%; see top-signoff-4.rst
tile-goals-1,2026-12-21,20fb017,sma_tile,sign-off goals,,,,,,,,lock; placement and goals alone on the release tile (same DEF): die area 7528.9 um2 within 7450 to 7600; the width goal names width_um; which the command does not measure; open in signoff/pending
top-signoff-5,2026-12-21,c4d2853,sma_top,sign-off,-6.3,-176.0,,,,67856,,whole sign-off run on top-route-20 (before top-signoff-4 in time); stopped after the timing checks: setup -6.25 ps at SS (a_data[419] to u_activation.beat_data[419] behind hold cells; 89 endpoints) and slew 340 ps at remap97142/D against 320 ps; the flow went back to top-route-17's clock; see top-route-20.rst
top-route-22,2026-12-21,uncommitted,sma_top,final,,,-23.6,0,,,,input registers 5 ps before the top's mean; the stream inputs' hold left to the routed repair: routed hold -28.6 ps; 1681 hold buffers in one round; final hold -23.6 ps at the beat_data inputs; dropped; see top-route-24.rst
top-route-23,2026-12-21,uncommitted,sma_top,final,1.8,0.0,13.2,0,,,,input registers 8 ps before the top's mean (was 20); earliest top flop 34.3 ps before their mean at SS; latest 569.8 ps; port timing (layout's parasitics) input setup -51.0 ps at SS (a_data[404] behind hold cells); sign-off slack run: setup -24.8 ps at SS (u_tile[15]/win_credit to u_weight_port.w_ready; 5 endpoints); not kept; see top-route-24.rst
top-route-24,2026-12-21,83f5c89,sma_top,final,-4.9,-7.1,7.6,0,,67431,,as top-route-23 with the stream inputs' hold repaired apart with plain buffers at no margin; earliest top flop 35.9 ps before their mean at SS; latest 571.6 ps; port timing (layout's parasitics) input setup -24.5 ps at SS (r_ready to the result FIFO count; a_data -12.7 ps); sign-off slack and electrical runs: PASS (setup +8.9 ps at SS; hold +8.7 ps at FF); see top-route-24.rst
tile-goals-2,2026-12-21,7efd086,sma_tile,sign-off goals,,,,,,,,placement and goals alone with the sign-off command 1.6d on the tile of this build (same flow as the release run): die area 7528.9 um2 passes; width_um still not measured; open in signoff/pending
top-route-25,2026-12-21,uncommitted,sma_top,final,22.4,0.0,10.9,0,,,,trial: RTL A (beat_data loads from a copy of a_ready) and B1 (result FIFO count chosen by r_ready late); port timing (layout's parasitics) r_ready -34.4 ps at SS (synthesis merged the select into the adder); a_valid -0.4; w_valid -25.9; not kept; see top-route-29.rst
top-route-26,2026-12-21,uncommitted,sma_top,final,0.5,0.0,11.1,0,,,,trial: RTL A and B2 (result FIFO pointers with a wrap bit; no count register); port timing a_data -37.3 ps at SS (eight hold buffers; hold +67.1 ps at FF on the extracted layout); r_ready -18.0; a_valid -4.7; not kept; see top-route-29.rst
top-route-27,2026-12-21,uncommitted,sma_top,final,-1.0,-1.0,9.2,0,,,,trial: RTL of 0c3cc11; the repairing stages time the stream inputs against the neighbours' clock (lead 38.9 ps at the tree; 17.8 ps at global routing); port timing r_ready -16.9 ps at SS; a_data -7.8; a_valid +4.8; w_valid +0.5; not kept; see top-route-29.rst
top-route-28,2026-12-21,uncommitted,sma_top,final,5.4,0.0,12.2,0,,,,trial: RTL A and B2 with the inputs timed against the neighbours; port timing a_data -21.4 ps at SS; r_ready -3.4; a_valid +3.6; w_valid +42.1; not kept; see top-route-29.rst
top-route-29,2026-12-21,uncommitted,sma_top,final,10.6,0.0,10.9,0,,,,trial: as top-route-28 with the lead measured again on the extracted routes (19.3 ps) before the routed repair; port timing a_data -21.4 ps at SS; r_ready -3.4; a_valid +3.6; w_valid +49.9; not kept; see top-route-29.rst
tile-signoff-3,2026-12-21,0c3cc11,sma_tile,sign-off,26.2,0.0,5.2,0,0,22108,4012,make signoff on a clean checkout (the closing run): SIGNOFF OPEN; 25 checks pass; open: the width goal names width_um; which the command does not measure; IR 0.36%; layout identical to tile-final-4; see top-signoff-6.rst
top-signoff-6,2026-12-21,0c3cc11,sma_top,sign-off,8.9,0.0,8.7,0,0,67431,9426,make signoff on a clean checkout (the closing run): SIGNOFF OPEN; 27 checks pass; open: levels (the tile's verdict); port skew 37.3 ps at SS; IR VDD 0.90% and VSS 1.54% with the last VSS strap 40 um below the north edge; own checks: port timing -22.8 ps (r_ready) fails; the rest pass; layout identical to top-route-24; see top-signoff-6.rst
top-ir-6,2026-12-21,0c3cc11,sma_top,sign-off ir,,,,,,,,closing run; the last VDD strap 40 um below the north edge (signoff/sma_top_vdd_north.toml): VDD 1.24% and VSS 0.98%; see top-signoff-6.rst
tile-signoff-4,2026-12-21,9e0e414,sma_tile,sign-off,26.2,0.0,5.2,0,0,22108,4012,make signoff on a clean checkout of release 1.0 (the release run): SIGNOFF OPEN; 25 checks pass; open: the width goal names width_um; which the command does not measure; IR 0.36%; layout identical to tile-signoff-3; see top-signoff-7.rst
top-signoff-7,2026-12-21,9e0e414,sma_top,sign-off,8.9,0.0,8.7,0,0,67431,9426,make signoff on a clean checkout of release 1.0 (the release run): SIGNOFF OPEN; 27 checks pass; open: levels (the tile's verdict); port skew 37.3 ps at SS; IR VDD 0.90% and VSS 1.54% with the last VSS strap 40 um below the north edge; own checks: port timing -22.8 ps (r_ready) fails; the rest pass; layout and figures identical to top-signoff-6; see top-signoff-7.rst
top-ir-7,2026-12-21,9e0e414,sma_top,sign-off ir,,,,,,,,release run of release 1.0; the last VDD strap 40 um below the north edge: VDD 1.24% and VSS 0.98%; identical to top-ir-6; see top-signoff-7.rst
tile-views-2,2026-12-21,9e0e414,sma_tile,views,,,,,,,,views check on the release run's tile (make views-check in its clone): 18 items pass; hand-off SDC slack equal to the committed within 0.001 ps; func setup +20.205 ps and hold +26.923 ps at SS; arrival figures equal tile-views-1
top-views-2,2026-12-21,9e0e414,sma_top,views,,,,,,,,views check on the release run's top: 18 items pass; hand-off SDC slack equal to the committed within 0.001 ps; func setup -0.705 ps and hold +19.213 ps at SS on the layout's own extraction (sign-off +8.9 ps); func at SS: mean 504.0 ps; early 466.7; late 541.4
views-stamp-1,2026-12-21,0451fff,sma_tile sma_top,views,,,,,,,,the stamp fix of 0451fff applied to the release run's clone: a first make views wrote the missing stamps and reran the netlist; arrival and SDC stages; a second make views ran no stage
top-route-30,2026-12-21,uncommitted,sma_top,final,10.6,0.0,8.2,0,,,,trial: top-route-29 with the stream inputs' excess hold padding taken out on the extracted routes (15 ps kept; 1592 buffers off 706 inputs); port timing (layout's parasitics) input setup -3.4 ps at SS (r_ready to r_data[12]); a_data +29.6 from -21.4; not kept; see top-route-33.rst
top-route-31,2026-12-21,e924172,sma_top,final,-55.8,-4301.7,5.2,0,,,,trial on branch port-inputs: result FIFO output value picked without r_ready (RTL B3) and 20 ps kept by the trim; r_ready +20.3 ps; a_valid -37.0 ps (to steps_ahead); requantize lanes -55.8 ps after synthesis moved; not kept; see top-route-33.rst
top-route-32,2026-12-21,cd65ebc,sma_top,final,0.6,0.0,13.4,0,,,,branch port-timing: activation port counts beats from beat_valid (RTL A2) with RTL B3; flow N and the trim; port timing (layout's parasitics) 12 of 12 pass (input setup +12.8 ps at SS); sign-off run of timing and logic checks: slack FAIL setup -9.1 ps at SS (u_tile[12]/res_data[67] to u_drain.sums[67]; 5 endpoints); port skew 24.6 ps; equiv; rtl; electrical; clocks PASS; see top-route-33.rst
top-route-33,2026-12-21,2234727,sma_top,final,14.6,0.0,13.4,0,,,,branch port-timing: top-route-32 with the routed repair aimed at 15 ps of setup (six cells added); whole top sign-off run on it: 27 checks pass; levels and record fail from how the run was made (tile run on other RTL; no row for its configuration name); setup +0.2 ps at SS; hold +12.9 ps at FF; port skew 24.5 ps; IR VDD 0.90% and VSS 1.36%; power 129.06 mW; own port timing on its parasitics 12 of 12 pass (input setup +7.3 ps); see top-route-33.rst
port-equivalence-1,2026-12-21,e15f64d,sma_top,equivalence,,,,,,,,activation port and result FIFO against release 1.0: miter proved by k-induction of depth 2 with relating invariants (94 to 134 s and 3 s); lockstep run 57 of 57 pass with 134722 cycles equal; synthesized ports sequentially equal to the release RTL (248 s and 119 s); each check fails on both planted differences; see port-equivalence-1.rst
extraction-1,2026-12-21,6681861,sma_top,final (timed again),-0.3,-0.3,13.0,,,72019,,top-route-33's layout timed again with the flow's extraction rules scaled by metal (capacitance to sign-off's per um; M6 and M7 resistance x1.25 for sign-off's far-end coupling); was +14.6 setup and +13.4 hold; sign-off on the same layout +0.2 and +12.9; tile clock pins -3.4 to +2.2 ps from sign-off's (were -16.2 to -8.2); FF setup +209.1 against sign-off +223.3 (port budgets read apart by the timer); see extraction-1.rst
extraction-1,2026-12-21,6681861,sma_tile,final (timed again),23.5,0.0,4.6,,,,,release 1.0's tile timed again one corner a session with the same extraction rules; was +19.5 setup and +5.1 hold; sign-off +26.2 and +5.2; see extraction-1.rst
tile-clock-vt-1,2026-12-21,uncommitted,sma_tile,final,24.0,0.0,5.8,0,,22365,4141,trial from the release run's placed tile: clock gates made LVT before the tree is built and their other flavours barred; the builder put a buffer behind 850 of the 907 gates (1089 clock buffers against 610); utilization 57.90% over 57%; sign-off slack run: setup +24.0 ps at SS and hold +5.8 ps at FF; not kept; see tile-clock-vt-1.rst
tile-clock-vt-2,2026-12-21,f217b15,sma_tile,final,22.6,0.0,9.0,0,,22105,4039,from the release run's placed tile: clock gates made LVT after the tree is built and their other flavours barred through the repairs; every clock cell LVT; sign-off slack run: setup +22.6 ps at SS (release 1.0 +26.2) and hold +9.0 ps at FF (+5.2); skew 17.6 ps at SS; SLVT 4.34% and RVT 74.26%; utilization 56.48%; leakage at TT 20.9 uW against 40.2; kept; see tile-clock-vt-1.rst
tile-signoff-5,2026-12-21,b9eecce,sma_tile,sign-off,26.2,0.0,5.2,0,0,22108,4012,make signoff on a clean checkout of b9eecce (the release run of release 1.1): SIGNOFF PASS; 26 checks pass; width goal die_width_um 105.62 um; IR 0.36%; layout identical to tile-signoff-4; see top-signoff-8.rst
top-signoff-8,2026-12-21,b9eecce,sma_top,sign-off,0.2,0.0,12.9,0,0,72019,10226,make signoff on a clean checkout of b9eecce (the release run of release 1.1): SIGNOFF PASS; 28 checks pass; port skew 24.5 ps at SS; IR VDD 0.90% and VSS 1.36% with the last VSS strap 40 um below the north edge; power 129.06 mW; own checks all pass (port timing input setup +7.3 ps); layout identical to top-route-33; see top-signoff-8.rst
top-ir-8,2026-12-21,b9eecce,sma_top,sign-off ir,,,,,,,,release run of release 1.1; the last VDD strap 40 um below the north edge: VDD 1.21% and VSS 0.90%; see top-signoff-8.rst
tile-views-3,2026-12-22,b9eecce,sma_tile,views,,,,,,,,views check on the release run of release 1.1 (make views-check in its clone): 18 items pass; hand-off SDC slack equal to the committed within 0.001 ps; func setup +20.205 ps and hold +26.923 ps at SS; arrivals equal to tile-views-2
top-views-3,2026-12-22,b9eecce,sma_top,views,,,,,,,,views check on the release run of release 1.1: 18 items pass; hand-off SDC slack equal to the committed within 0.001 ps; func setup +14.850 ps and hold +33.505 ps at SS on the layout's own extraction (sign-off +0.2 ps); func mean arrival 498.528 ps at SS
tile-final-5,2026-12-21,0b1eaf2,sma_tile,final,21.6,0.0,9.3,0,,22105,4039,development build from the release run's placement: clock gates LVT after the tree (as tile-clock-vt-2) and the scaled extraction rules at the final stage; DEF as tile-clock-vt-2's; see top-signoff-9.rst
tile-signoff-6,2026-12-22,0b1eaf2,sma_tile,sign-off,22.6,0.0,9.0,0,0,22105,4009,whole sign-off of tile-final-5 with --record: SIGNOFF PASS (a first whole run without --record ended SIGNOFF FAIL on the record check alone; power 5.52 mW against the recorded 5.84 mW); 26 checks pass; power 5.52 mW (5.84 in release 1.1); IR 0.35%; see top-signoff-9.rst
top-route-34,2026-12-21,0b1eaf2,sma_top,final,15.2,0.0,13.0,0,,65550,,development build from synthesis on tile-final-5's views: scaled extraction; routed repair aimed at 20 ps; rows 0 and 2 trimmed 15 ps; sign-off slack of its layout +18.5 ps setup SS and +11.6 ps hold FF; own port timing +10.6 ps; see top-signoff-9.rst
top-signoff-9,2026-12-22,0b1eaf2,sma_top,sign-off,18.5,0.0,11.6,0,0,65550,9404,whole sign-off of top-route-34 with --record: SIGNOFF PASS; 28 checks pass; port skew 37.8 ps at SS; IR VDD 0.85% and VSS 1.40% with the last VSS strap 40 um below the north edge; power 123.12 mW; flow within 3.3 ps of sign-off on setup SS and hold; see top-signoff-9.rst
top-ir-9,2026-12-22,0b1eaf2,sma_top,sign-off ir,,,,,,,,top-route-34 with the last VDD strap 40 um below the north edge: VDD 1.18% and VSS 0.86%; see top-signoff-9.rst
tile-signoff-7,2026-12-22,5a6917f,sma_tile,sign-off,22.6,0.0,9.0,0,0,22105,4009,make signoff on a clean checkout of 5a6917f (the release run of release 1.2): SIGNOFF PASS; 26 checks pass; width goal die_width_um 105.62 um; IR VDD 0.35% and VSS 0.31%; power 5.52 mW; every clock cell LVT; final DEF identical to tile-final-5's and figures equal to tile-signoff-6; see top-signoff-10.rst
top-signoff-10,2026-12-22,5a6917f,sma_top,sign-off,18.5,0.0,11.6,0,0,65550,9404,make signoff on a clean checkout of 5a6917f (the release run of release 1.2): SIGNOFF PASS; 28 checks pass; port skew 37.8 ps at SS; IR VDD 0.85% and VSS 1.40% with the last VSS strap 40 um below the north edge; power 123.12 mW; own checks all pass (port timing input setup +10.6 ps; clock tree 578.0 ps and skew 77.2/63.9 ps); final DEF identical to top-route-34's and figures equal to top-signoff-9; see top-signoff-10.rst
top-ir-10,2026-12-22,5a6917f,sma_top,sign-off ir,,,,,,,,release run of release 1.2; the last VDD strap 40 um below the north edge: VDD 1.18% and VSS 0.86%; see top-signoff-10.rst
tile-views-4,2026-12-22,5a6917f,sma_tile,views,,,,,,,,views check on the release run of release 1.2 (make views-check in its clone): 18 items pass; hand-off SDC slack equal to the committed within 0.001 ps; func setup +22.278 ps and hold +24.281 ps at SS on the layout's own extraction; func mean arrival 214.471 ps at SS
top-views-4,2026-12-22,5a6917f,sma_top,views,,,,,,,,views check on the release run of release 1.2: 18 items pass; hand-off SDC slack equal to the committed within 0.001 ps; func setup +15.387 ps and hold +33.643 ps at SS on the layout's own extraction (sign-off +18.5 ps); func mean arrival 510.907 ps at SS
assertion-reset-1,2026-12-22,6cfb2bd,sma_top,simulation,,,,,,,,top window latency and returned-credit assertions need the sampled reset; lockstep 57 of 57 pass and the reset1 case at 50% stalls seed 3 fires no message of the current top (20 before); bench 10 of 10; synthesized top netlist identical; each changed check fails on a planted fault; see assertion-reset-1.rst
extraction-2,2026-12-22,5a6917f,sma_top,final (read again),,,,,,,,why u_tile[6] and [7] clock pins read 8 ps early in the flow: the east half of clock_row1 is one straight M6 wire of 112.7 um with 15.5 fF of coupling that sign-off lumps at its far end (Elmore 29.6 against 22.6 ps); other half rows 4 to 12 fF and within 3.5 ps; no layout made; see extraction-2.rst
clock-ndr-1,2026-12-22,5a6917f,sma_top,route of a four-buffer case,,,,,0,,,why the designed H-tree nets route at the least width: the kit's width table on M4 to M7 has no twice the least width (0.048 and 0.064 um) and the router writes such a rule's wires as taper without its spacing; a rule of twice the spacing alone is kept (coupling 45.3 to 26.7 fF; far load 165.1 to 137.5 ps in the crowded case); table widths (0.12 and 0.16 um) are kept too (1185 ohm against 3974); no layout of the top made; see clock-ndr-1.rst
top-route-35,2026-12-22,e547f02,sma_top,final,19.1,0.0,12.6,0,,,,development build from synthesis with the designed H-tree nets at twice the spacing and least width (kept by the router); tile-final-6 identical to release 1.2's tile; tile pins within -3.7 to +2.9 ps of sign-off; see top-signoff-11.rst
tile-signoff-8,2026-12-22,e547f02,sma_tile,sign-off,22.6,0.0,9.0,0,0,22105,4009,whole sign-off in the development build of trial-ndr: SIGNOFF PASS 26; tile identical to release 1.2; see top-signoff-11.rst
top-signoff-11,2026-12-22,e547f02,sma_top,sign-off,17.7,0.0,11.9,0,0,,9596,whole sign-off of top-route-35 with --record (after a first --only slack electrical clocks run that passed alike): SIGNOFF PASS 28; port skew 36.1 ps; IR VDD 0.85% VSS 1.35%; power 123.21 mW; own checks 14 of 14 (port timing +15.2 ps; latest flop 547.7 ps; skew 69.3/48.5 ps); see top-signoff-11.rst
top-ir-11,2026-12-22,e547f02,sma_top,sign-off ir,,,,,,,,top-route-35 with the last VDD strap 40 um below the north edge: VDD 1.18% and VSS 0.85%; see top-signoff-11.rst
tile-signoff-9,2026-12-22,54432f9,sma_tile,sign-off,22.6,0.0,9.0,0,0,22105,4009,make signoff on a clean checkout of 54432f9 on a new machine: SIGNOFF PASS 26; figures equal to tile-signoff-8; not a release; see top-signoff-12.rst
top-signoff-12,2026-12-22,54432f9,sma_top,sign-off,17.7,0.0,11.9,0,0,67150,9596,make signoff on a clean checkout of 54432f9 (H-tree at twice the spacing): SIGNOFF PASS 28; port skew 36.1 ps; IR VSS 1.35%; power 123.21 mW; own checks 14 of 14 (port timing +15.2 ps; latest flop 547.7 ps; skew 69.3/48.5 ps); figures equal to top-signoff-11; not a release; see top-signoff-12.rst
top-ir-12,2026-12-22,54432f9,sma_top,sign-off ir,,,,,,,,clean checkout of 54432f9 with the last VDD strap 40 um below the north edge: VDD 1.18% and VSS 0.85%; see top-signoff-12.rst
tile-views-5,2026-12-22,54432f9,sma_tile,views,,,,,,,,views check on the clean checkout of 54432f9 (make views-check in its clone): 18 items pass; func setup +22.278 ps and hold +24.281 ps at SS on the layout's own extraction; see top-signoff-12.rst
top-views-5,2026-12-22,54432f9,sma_top,views,,,,,,,,views check on the clean checkout of 54432f9: 18 items pass; func setup +19.338 ps and hold +34.009 ps at SS on the layout's own extraction (sign-off +17.7 ps); see top-signoff-12.rst
flat-shift-1,2026-12-23,uncommitted,sma_tile,flat timing,,,,,,,,the flat check's new clock arrival step on the tile's final layout at FF in shift mode: with the former shift constraints (scan_en held at the port) 151 of 5412 flops see a rising clock edge and the step fails; with the new ones (SE held at the scan flops) 5412 of 5412 and it passes; shift hold +12.8 ps then +8.6 ps on the flow's extraction; see top-signoff-15.rst
tile-signoff-10,2026-12-23,uncommitted,sma_tile,sign-off,22.6,0.0,9.0,0,0,22105,4009,development build with the new shift constraints (tile layout unchanged): every check passes but record (timed_endpoints 24643 against 23736: the 907 clock gates' scan enable is timed in shift mode now); see top-signoff-15.rst
top-signoff-13,2026-12-23,uncommitted,sma_top,sign-off,27.6,0.0,8.5,0,0,,10150,development build with the new constraints and a 0.80 early derate on the SRAM's hold check: SIGNOFF FAIL on sdc (derate/func and derate/shift: the derate helps by 20%) and record and the tile's verdict; port skew 23.8 ps; the layout differs from top-signoff-12's from global placement on; see top-signoff-15.rst
top-signoff-14,2026-12-23,6fc53e0,sma_top,sign-off (slack electrical sdc clocks),30.8,0.0,7.7,0,0,,,the top laid out again with the SRAM's hold time left at the view's 50 ps: --only slack electrical sdc clocks passes (sdc 20 of 20); see top-signoff-15.rst
tile-signoff-11,2026-12-23,6a0132a,sma_tile,sign-off,22.6,0.0,9.0,0,0,22105,4009,release run of release 1.3 (RECORD=1 make signoff on a clean checkout of 6a0132a): SIGNOFF PASS 26; tile layout equal to tile-signoff-10's; shift mode times every flop; see top-signoff-15.rst
top-signoff-15,2026-12-23,6a0132a,sma_top,sign-off,30.8,0.0,7.7,0,0,73661,10676,release run of release 1.3: SIGNOFF PASS 28; port skew 23.4 ps; IR VDD 0.85% VSS 1.52%; power 124.1 mW; own checks 14 of 14 (port timing input setup +2.0 ps at SS and output hold +1.5 ps at 370 ps FF; latest flop 552.7 ps; skew 73.9/39.3 ps; flat func setup +22.6 hold +7.7; every flop clocked in both modes); layout equal to top-signoff-14's; see top-signoff-15.rst
top-ir-15,2026-12-23,6a0132a,sma_top,sign-off ir,,,,,,,,release run of release 1.3 with the last VDD strap 40 um below the north edge: VDD 1.31% and VSS 0.96%; see top-signoff-15.rst
tile-views-6,2026-12-23,6a0132a,sma_tile,views,,,,,,,,views check on the release run's layouts (make views-check in its clone): 18 items pass; func setup +22.278 ps and hold +24.281 ps at SS on the layout's own extraction; shift setup +5134.715 ps; see top-signoff-15.rst
top-views-6,2026-12-23,6a0132a,sma_top,views,,,,,,,,views check on the release run's layouts: 18 items pass; func setup +30.487 ps and hold +12.699 ps at SS on the layout's own extraction (sign-off +30.8 ps); see top-signoff-15.rst
extraction-3,2026-12-23,6a0132a,sma_top,parasitics report,,,,,,,,make parasitics-report on the release run's layout (top-signoff-15): the flow reads worst setup and hold within 3.7 ps of sign-off at SS and FF (FF setup +224.1 against +227.8); the clock pins of u_tile[4] to u_tile[7] 5.2 to 8.6 ps early at SS and u_tile[4] and u_tile[5] 7.3 ps early at FF; other tile clock pins within 2.3 ps; see top-signoff-15.rst
top-route-36,2026-12-23,7e10933,sma_top,global route (stopped),,,,,,65709,,"the top of 7e10933 laid out again beside top-signoff-13's build to compare stages: 59845 cells after placement (+28.3 ps) against 62508 (+42.5 ps) with the scaled SRAM view, so the layouts part at global placement; stopped after the global route; see top-signoff-15.rst"
early-top-1,2026-12-23,b7162f1,sma_top,early sign-off,,,,,,,,"CI's early sign-off of the synthesized top failed exceptions: the new shift case analysis on the scan flops' SE pins matches no path in a netlist without scan flops; with the case analysis only where scan flops exist (6a0132a) the same early run passes lock, exceptions, constrained and sdc; CI then passed 18 of 18"
vt-report-1,2026-12-23,uncommitted,both,vt timing report,,,,,,,,"make vt-timing-report on the development build with the new shift constraints: stopped on 'sma_tile times different numbers of endpoints' (shift 12775 against func 11868: the 907 clock gates' scan enable); the rule became shift = func + clock gates + tiles, which then stopped on the top (995 more, not its 979 gates) until the 16 tiles were counted; the report then read SRAM setup +85.4 ps at SS and hold +23.0 ps at FF; make vt-timing-report-fault caught all six planted faults, the missing SRAM path among them; see top-signoff-15.rst"
