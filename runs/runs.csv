run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
bank-first-placement,2026-12-21,0169feb,bgu_bank,3_2_place,-198.2,-94629.7,-8.5,,,13822,68900,scratch compute core; outline 144.7 x 150.1 um at 54%
bank-first-placement,2026-12-21,0169feb,bgu_bank,4_cts,-218.3,-158232.6,0.7,75% of the die over capacity,,14347,74180,SLVT tree; insertion 249 to 276 ps; worst paths in the scratch core
top-first-placement,2026-12-21,0169feb,bgu,3_2_place,86.7,0.0,-9.8,,,90845,11955,spine flops at both ends of every chain; die 359.9 x 322.4 um
top-first-placement,2026-12-21,0169feb,bgu,4_cts,3.2,0.0,10.0,,,90813,12895,SLVT tree; spine registers at 478 to 543 ps
top-first-placement,2026-12-21,0169feb,bgu,6_final,36.6,0.0,10.6,43 tracks on 41 gcell edges,1,91143,16820,extracted; partition as its placed timing model; one M4 spacing fault between the term store memories
bank-full-rtl-placement,2026-12-21,8c934ed,bgu_bank,3_2_place,-337.9,-239780.6,-8.2,,,22898,135835,whole RTL; outline 230.7 x 150.1 um at 54%
bank-full-rtl-placement,2026-12-21,8c934ed,bgu_bank,4_1_cts,-332.5,-296645.2,1.0,85% of the die over capacity,,23611,142941,insertion 259 to 280 ps; worst paths in u_displacement and the function unit
first-synthesis,2026-12-21,03099fc,bgu_bank,synth,-332.0,,,,,15021.4,93078,MUL_COLUMNS=3; 0.450 terms per cycle; slack by synthesis estimate
first-synthesis,2026-12-21,03099fc,bgu_bank,synth,-221.0,,,,,15484.2,97479,"MUL_COLUMNS=4, chosen; 0.700 terms per cycle; slack by synthesis estimate"
first-synthesis,2026-12-21,03099fc,bgu_bank,synth,-286.0,,,,,15714.5,99288,MUL_COLUMNS=5; 0.692 terms per cycle; slack by synthesis estimate
first-synthesis,2026-12-21,03099fc,bgu_bank,synth,-280.0,,,,,16160.1,102488,MUL_COLUMNS=6; 0.702 terms per cycle; slack by synthesis estimate
first-synthesis,2026-12-21,03099fc,bgu,synth,0.0,0.0,,,,1041.8,7186,partitions as black boxes; met by 3 ps on the synthesis estimate
ci-first-run,2026-12-21,82ec5d0,bgu_bank,3_1_gplace,-447.5,-678876.2,-6.9,,,16017.6,99991,"CI export; equivalence no answer in 1,200 s, then equal in 60 s from two cycles of reset"
ci-second-run,2026-12-21,d45b98c,bgu_bank,3_1_gplace,-466.5,-646518.6,-8.5,,,15862.4,98482,"CI export, 12.6 min, 6 passed and 1 listed failure; equivalence equal in 64 s"
ci-third-run,2026-12-21,fbef32c,bgu_bank,3_1_gplace,-479.9,-457540.6,-8.7,,,17008.3,105203,"CI export at 2 threads, 6 passed and 1 listed failure; turn ports budgeted by interface group; early sign-off 880 s"
first-synthesis-rerun,2026-12-21,844449a,bgu_bank,synth,-222.0,,,,,9651.7,60344,MUL_COLUMNS=3 after the compute core was rebuilt; 0.500 terms per cycle; slack by synthesis estimate
first-synthesis-rerun,2026-12-21,844449a,bgu_bank,synth,-203.0,,,,,10166.2,64694,"MUL_COLUMNS=4, RTL default now 4; 0.785 terms per cycle; passes the size check"
second-placement,2026-12-21,d062703,bgu_bank,3_2_place,-88.8,-64970.6,-8.8,,,,64694,"second RTL round; 1,805 failing endpoints, 484 from ctl_box_z"
second-placement,2026-12-21,d922270,bgu_bank,3_2_place,-81.3,-36917.9,-8.9,,,,64694,"box lengths registered at the pins; loads and drain ready budgeted at 50%"
second-placement,2026-12-21,eb8eb13,bgu_bank,3_2_place,-41.3,-10279.3,-8.7,,,23794.6,66049,"synthesis late margin 12%; outline 117.5 x 202.5 um at 53.9%"
second-placement,2026-12-21,eb8eb13,bgu,3_2_place,101.9,0.0,-10.1,,,130456.9,7215,"die 305.4 x 427.1 um, 1.40:1; partition abstract of its placement"
partition-routing-1,2026-12-21,d062703,bgu_bank,4_1_cts,-109.9,-108858.5,1.0,65% of die over capacity,,,64694,"tree 226 to 250 ps, skew 24.6 ps; global route stops at GRT-0116"
partition-routing-2,2026-12-21,eb8eb13,bgu_bank,5_route,,,,64% of die over capacity,,,66049,"routability-driven placement; global route stops"
partition-routing-3,2026-12-21,eb8eb13,bgu_bank,5_route,,,,57% of die over capacity,,,66049,"position cache 20 um from the pin edge; worst spot 410%"
partition-routing-4,2026-12-21,eb8eb13,bgu_bank,5_route,,,,65% of die over capacity,267403,,66049,"adjustment 0.10, congestion allowed; detailed route stopped at iteration 5, not converging"
top-second-route,2026-12-21,c8f5968,bgu,4_1_cts,10.2,0.0,10.0,,,,7215,"clk tree 571 to 624 ps at spine registers, u_bank1/clk at 656 ps, leaf slews up to 884 ps: no trunk yet"
top-second-route,2026-12-21,c8f5968,bgu,5_route,6.3,0.0,10.2,0,0,,7215,"partition as its placed abstract; routes clean on M1 to M7"
top-clock-trunk,2026-12-21,cce9e02,bgu,4_1_cts,40.0,0.0,10.0,,,,7215,"stock tree on the partition's tree views: pins 316 to 335 ps, spine registers 589 to 616 ps, clock slew up to 78 ps"
top-clock-trunk,2026-12-21,8685806,bgu,4_1_cts,20.6,0.0,10.1,,,,7215,"trunk on the partition's tree views: pins 325.5 to 326.0 ps, spine registers 500 to 575 ps, clock slew up to 43 ps"
top-clock-trunk,2026-12-21,8685806,bgu,5_route,40.9,0.0,11.5,,0,,7215,"trunk on the partition's tree views; routes clean on M1 to M7"
top-clock-trunk,2026-12-21,8685806,bgu,5_route,-318.0,-23268.2,-271.0,,0,,7215,"trunk forced on placed views, before the fallback to the stock tree was added: pin slews up to 2356 ps"
head-placement,2026-12-21,3285ba6,bgu_bank,3_2_place,-52.2,-8468.7,-8.7,,,24249.5,65835,"compute core timing step; 140 failing endpoints from lane_sct_grant"
head-placement,2026-12-21,3285ba6,bgu_bank,4_1_cts,-70.1,-68626.1,-5.2,,,24249.5,65835,"partition tree 229 to 252 ps"
head-placement,2026-12-21,3285ba6,bgu,5_route,27.0,0.0,12.6,,0,132648.3,7215,"trunk on the partition's tree views; pins at 291 ps; spine registers 305 to 591 ps"
top-clock-balance,2026-12-21,a836a95,bgu,5_route,21.5,0.0,10.2,,0,,7215,"one spine tap behind 3 delay stages sized in the script; extracted slow corner: pins 284 ps, spine sinks 521 to 541 ps, span across both levels 35 ps (was 99 ps)"
partition-routing-e3,2026-12-21,9bb279a,bgu_bank,5_route,-239.7,-183008.3,0.8,"54% of the die over capacity at global route (74/85/90% on M2/M4/M6)",105811,26562.7,65835,"outline with scan flops and straps at 10.8 um; router rests after 7 rounds"
partition-routing-e3,2026-12-21,9bb279a,bgu_bank,6_final,-205.0,-179688.1,5.1,,105811,26562.7,65835,"extracted; top built on its views at +48.4 ps"
rtl-freeze-signoff,2026-12-21,6ffb769,bgu_bank,6_final,-234.5,-155589.3,-13.3,"54 to 60% of the die over global-route capacity",100163,26437.2,65413,"outline 124.416 x 212.49 um with scan flops; straps at 10.8 um"
rtl-freeze-signoff,2026-12-21,7d09639,bgu_bank,signoff,-228.4,,-11.0,,100163,26437.2,65413,"FAIL: 19 passed; failed rtl, ir 1.98%, clocks, record; open routing, drc, lvs, slack, electrical"
rtl-freeze-signoff,2026-12-21,9122011,bgu,6_final,21.2,0.0,3.0,"0.2% of the die over capacity",0,142740.7,7215,"die 319.248 x 447.12 um; spine M5 straps from the partitions' pin edge"
rtl-freeze-signoff,2026-12-21,9122011,flat,func slow,-166.1,-260676.2,-12.3,,,,,"crossbar hops +34.8 to +111.8 ps; insertion 603.1 ps, spread 103.8 ps, port registers within 1.3 ps"
ir-drop,2026-12-22,bf96b7c,bgu_bank,signoff ir,,,,,,,,"rebuilt with M5 pairs every 2.7 um from the position cache east: drop 0.813% VDD and 0.808% VSS at a register file; 1.095% on the RTL freeze placement at a lane clock buffer"
ir-drop,2026-12-22,bf96b7c,bgu_bank,5_route,-238.8,-138512.7,-17.5,"151,094 tracks over global-route capacity (RTL freeze grid 150,951)",122094,,,"router violations after 8 rounds; 100,163 after 7 with the RTL freeze grid"
ir-drop,2026-12-22,5fdc1fe,bgu,estimate,,,,,,,,"OpenROAD drop on the RTL freeze layout with the new grid and bumps: 1.06% VDD and 1.34% VSS (RTL freeze 5.36% and 2.87%)"
partition-routing-closure,2026-12-22,75e85a4,bgu_bank,5_route,-212.3,-159912.6,-15.8,"58% of the die over capacity, overflow 146,904",108123,,,"run C: freeze netlist with minimum input budgets and port buffers; 1,785 hold buffers at the tree"
closure-build,2026-12-22,69acde1,bgu_bank,6_final,-219.7,-117184.4,3.5,"58 to 60% of the die over capacity, overflow 158,282",78594,26596.4,66594,"second freeze; straps 2.7 um east of the cache"
closure-build,2026-12-22,69acde1,bgu,6_final,71.3,0.0,10.6,,0,143560.6,6912,"die 320.112 x 448.47 um; spine clock aimed at the middle of the partition's tree"
closure-build,2026-12-22,393f497,bgu_bank,signoff,-209.5,,3.1,,78594,26596.4,66594,"FAIL: 21 passed; failed sdc (configuration); open routing, drc, lvs, slack, electrical, goals; ir 0.88%"
closure-build,2026-12-22,393f497,bgu,signoff,79.1,,10.4,,0,143560.6,6912,"FAIL: 25 passed; failed goals (aspect not measured); open drc, lvs (4 shorts from u_bank1), slack (min_period), levels; ir 1.34%"
closure-build,2026-12-22,393f497,flat,func slow,-145.5,-254609.3,9.1,,,,,"insertion 590.9 ps, skew 68.7 ps; 85 step inputs under their 50 ps minimum at the fast corner"
partition-outline-u46,2026-12-22,cbbdb44,bgu_bank,5_route,-188.3,-107578.1,6.2,75575,2858,31255.8,,"scratch: utilization 46%, density 0.54; 8 rounds of detailed routing"
partition-outline-u42,2026-12-22,cbbdb44,bgu_bank,5_route,-176.6,-143295.5,5.5,72639,2103,34232.4,,"scratch: utilization 42%, density 0.50; 8 rounds of detailed routing"
partition-outline-u46r,2026-12-22,4c4a4e6,bgu_bank,3_2_place,,,,64729,,31255.8,,"scratch: utilization 46%, routability-driven placement; global-route probe only"
aspect-goal,2026-12-22,e607230,bgu,goals,,,,,,143560,,sign-off 1.6d --only placement+goals: die 320.112 x 448.47 um (1.401); aspect goal still an error (no figure height_um; the command measures die_height_um and die_width_um)
partition-region-a,2026-12-22,e607230,bgu_bank,5_route,-104.3,-111197.5,1.4,102461,2222,31255.8,,"scratch: 46%, port-register region, 15% port budgets"
partition-region-b,2026-12-22,e607230,bgu_bank,5_route,-199.0,-139326.4,3.4,75364,2574,31255.8,,"scratch: 46%, no region, 40 iterations allowed"
partition-region-c,2026-12-22,e607230,bgu_bank,5_route,-132.8,-146122.8,0.1,58164,3,34232.4,,"scratch: 42%, port-register region, 15% port budgets"
partition-region-g,2026-12-22,e607230,bgu_bank,5_route,-57.5,-16571.7,2.8,51585,0,34815.3,,"scratch: 42%, region, synthesis wire price 0.5, 24% port budgets"
partition-region-h,2026-12-22,e607230,bgu_bank,5_route,-58.0,-7779.1,9.9,85395,0,31813.0,,"scratch: 46%, region, wire price 0.5, 24% budgets, lane straps 0.12 um; 101 router iterations"
partition-region,2026-12-22,4ce7b5e,bgu_bank,6_final,-45.7,-9899.9,10.2,53646,0,34594.5,,"committed flow: 42%, region, 23.5% budgets, routed-database ECO"
partition-signoff,2026-12-22,0b030c8,bgu_bank,signoff,-43.3,,11.4,,0,34594.5,91939,"layout of f98fd66; SIGNOFF OPEN: 25 passed; open slack, electrical, goals"
top-signoff,2026-12-22,f048f50,bgu,signoff,43.2,,12.5,,0,180091.9,16614,"top with the 42% partition of f98fd66; SIGNOFF OPEN: 27 passed; open slack (min period at the partition clock pin -49.9 ps), levels, goals; IR 1.13%, 330.0 mW"
partition-setup-a,2026-12-22,66fa95b,bgu_bank,signoff,-2.1,,,,0,34490.9,,"high synthesis effort, repair at 20% area for 1% period, ICGx3 SLVT, scale registers, shift ECO hold on misses only; SIGNOFF FAIL: clocks (port skew 60.4 ps, clock slew 71 ps), 4 slew pins, record"
partition-setup-b,2026-12-22,da8dbbe,bgu_bank,signoff,8.6,,8.0,,0,34490.9,,"memory feed BUFx24, output BUFx6f, ECO rounds judged on extraction, constraints read after extraction, term inputs 72%; only the stale pending rows failed; flat setup +5.7 ps, insertion 605.9 ps"
partition-setup-c,2026-12-22,7bfeba9,bgu_bank,signoff,7.6,,5.0,,0,34490.9,65935,"layout of d00db3a, term valid back at 76.5%, every stage reading its constraints; SIGNOFF OPEN: 26 passed; open electrical (one SI 0.3207 ns), goals; IR 0.81%, 76.7 mW"
top-signoff-setup,2026-12-23,b3e0402,bgu,signoff,107.8,,11.3,,0,179659.0,16721,"top on the partition of d00db3a; SIGNOFF OPEN: 28 passed; open levels, goals; IR 1.13%, 331.6 mW"
memory-clock-a,2026-12-23,39b0254,bgu_bank,4_1_cts,,,,,,,,"memories beside the nearest free leaf drivers, one to a feed: latest memory 458.4 ps at the tree stage against 310.5 before; stopped there"
memory-clock-b,2026-12-23,39b0254,bgu_bank,6_final,1.7,0.0,6.5,,,,,"memory column from the tree net the timer picks, on d00db3a's placement; flat insertion 576.5 ps, skew 68.0 ps, setup +6.0 ps, hold +6.5 ps fast; sign-off electrical passes"
release-b37ddf1,2026-12-23,b37ddf1,bgu,signoff,57.8,,9.5,,0,179658.5,16099,"make signoff in a fresh clone; partition SIGNOFF OPEN (goals); top SIGNOFF FAIL on record (setup and cell area moved from the recorded figures); project checks 8 passed, 1 open"
release-a5c78f1,2026-12-23,a5c78f1,bgu_bank,signoff,2.7,,5.6,,0,34490.9,87140,"make signoff in a fresh clone, 82 min at 8 threads; SIGNOFF OPEN: 27 passed, open goals (die area); IR 0.81%, 76.0 mW, mutants 93.3% and 90%"
release-a5c78f1,2026-12-23,a5c78f1,bgu,signoff,57.8,,9.5,,0,179658.5,16099,"same run; SIGNOFF OPEN: 28 passed, open levels, goals; IR 1.13%, 328.7 mW; flat insertion 576.5 ps, skew 68.0 ps, setup +6.0 ps, hold +6.5 ps fast; project checks 9 passed, 1 open"
ci-5e909cd,2026-12-23,5e909cd,bgu_bank,3_1_gplace,,,,,,,,".ci/run in a fresh clone with an empty HOME, 8 threads: 7 passed, 1 open (check-gplace-bgu_bank, listed), 864 s"
term-rate-stride,2026-12-23,e006b7a,bgu,bench,,,,,,,,"workload run in the simulator: 0.8200 to 0.8723 terms per cycle with each term buffer read at a stride of 16"
partition-signoff-stride,2026-12-23,70bafc2,bgu_bank,signoff,2.7,,5.6,,0,34490.9,87140,"partition of a5c78f1 with the stride's bench, --record; SIGNOFF OPEN: 26 passed, open goals; IR 0.81%, 77.4 mW, mutants 93.3% and 90%"
top-signoff-stride,2026-12-23,70bafc2,bgu,signoff,96.3,,10.6,,0,179658.5,17707,"top built at 3e8aa0a, --record; SIGNOFF OPEN: 27 passed, open levels, goals; IR 1.14%, 336.0 mW, mutants 90% and 90%; flat check failed with 2 partition inputs under their minimum budget"
budget-eco,2026-12-23,2425cb8,bgu,5_eco,99.5,0.0,10.6,,0,,,"5 partition inputs buffered in one round; flat inputs under minimum budget 2 to 0, closest +2.9 ps"
release-ff17e8a,2026-12-23,ff17e8a,bgu_bank,signoff,2.7,,5.6,,0,34490.9,87140,"make signoff in a fresh clone, 70 min at 8 threads; SIGNOFF OPEN: 27 passed, open goals; IR 0.81%, 77.4 mW"
release-ff17e8a,2026-12-23,ff17e8a,bgu,signoff,96.3,,10.6,,0,179658.5,17707,"same run; SIGNOFF OPEN: 28 passed, open levels, goals; IR 1.14%, 336.0 mW; flat insertion 576.1 ps, skew 71.6 ps, setup +6.0 ps, hold +6.5 ps fast, 0 inputs under budget; project checks 9 passed, 1 open"
ci-d95b980,2026-12-23,d95b980,bgu_bank,3_1_gplace,,,,,,,,".ci/run in a fresh clone with an empty HOME, 8 threads: 7 passed, 1 open (check-gplace-bgu_bank, listed), 790 s"
aspect-ff17e8a,2026-12-23,ff17e8a,bgu,signoff,,,,,,179658.5,,"--only placement,goals on the release 1.1 top at sign-off 1.6d: aspect goal still an error (no figure height_um); tool: row stays"
partition-density-b,2026-12-23,90e49f5,bgu_bank,6_final,-60.3,-1809.1,6.6,92300,1763,30874.8,63712,"scratch: 12 tags, 5 rows in scatter column 1, 46%, density 0.54, 0.12 um lane straps, 8 threads; router left 287; IR 0.81% (--only ir); shift ECO slew buffers in the worst path"
partition-density-44,2026-12-23,90e49f5,bgu_bank,6_final,-56.4,-535.2,6.2,71792,39,32199.6,63712,"scratch: same lane cut, 44%, density 0.52, 0.12 um lane straps, 8 threads; router left 52; ECO +2.7 ps, final -56.4 ps after the shift ECO"
partition-density-46d,2026-12-23,90e49f5,bgu_bank,6_final,-70.9,-1186.0,7.0,80471,0,30874.8,63712,"scratch: same lane cut, 46%, density 0.50, 0.12 um lane straps, 6 threads; routed clean in 18 rounds; ECO -11.2 ps, final -70.9 ps after the shift ECO"
partition-density-46d8,2026-12-23,90e49f5,bgu_bank,6_final,-70.9,-1186.0,7.0,80471,0,30874.8,63712,"scratch: the 46% density 0.50 build again at 8 threads; 5_route.odb bit-identical to the 6-thread build, same figures at every stage"
aspect-ff17e8a-s8,2026-12-23,ff17e8a,bgu,signoff,,,,,,179658.5,,"--only placement,goals on the release 1.1 top at sign-off 1.6d, eighth session: aspect goal still an error (no figure height_um); tool: row stays"
eco-tool-46,2026-12-23,54d5716,bgu_bank,5_eco,1.5,0.0,6.1,,0,30874.8,63712,"scratch: the layout tool's routed repair on the 46% density-0.50 5_route.odb, 6 and 8 threads: -11.2 to +1.5 ps, slew violations 31 to 0, router 0"
eco-clock-upsize-46,2026-12-23,54d5716,bgu_bank,5_eco,-16.6,-341.5,3.2,,0,30874.8,63712,"scratch: clock leaves upsized ahead of the routed repair: -27.0 ps after the upsizing, -16.6 ps after the repair; not kept"
eco-shift-judge-46,2026-12-23,54d5716,bgu_bank,5_eco_shift,-11.2,,6.1,,,30874.8,63712,"scratch: old 5_eco (31 slew violations); shift round 1 judged -92.4 ps in func and taken back"
partition-46-scratch,2026-12-23,bd5fe66,bgu_bank,signoff,3.4,,5.8,,0,30874.8,63712,"scratch build, --record: 24 passed, goals open; drc and lvs failed on a GDS written before the last shift round (stale file), passed in the release run"
top-46-scratch,2026-12-23,bd5fe66,bgu,signoff,128.0,,7.5,,0,163211.9,6771,"fresh-clone build of bd5fe66, --record with the partition's run in another folder: 27 passed, open levels and goals; power and IR without the partitions' power, recorded again below"
top-46-power,2026-12-23,bd5fe66,bgu,signoff,,,,,,163211.9,,"--only power,ir,levels --record on the fresh-clone build with the partition's run in build/signoff: 335.9 mW, IR 1.32%; levels open"
release-0d77291,2026-12-23,0d77291,bgu_bank,signoff,3.4,,5.8,,0,30874.8,63712,"make signoff in a fresh clone on a copy of the fresh-clone build of bd5fe66, 68 min at 8 threads; SIGNOFF OPEN: 27 passed, open goals; IR 0.82%, 77.5 mW, mutants 90% and 95%"
release-0d77291,2026-12-23,0d77291,bgu,signoff,128.0,,7.5,,0,163211.9,6771,"same run; SIGNOFF OPEN: 28 passed, open levels, goals; IR 1.32%, 335.9 mW, mutants 86.7% and 95%; flat insertion 555.7 ps, skew 55.9 ps, setup +6.3 ps, hold +6.1 ps fast, 0 inputs under budget; project checks 9 passed, 1 open"
ci-0d77291,2026-12-23,0d77291,bgu_bank,3_1_gplace,,,,,,,,".ci/run in a fresh clone with an empty HOME, 8 threads: 7 passed, 1 open (check-gplace-bgu_bank, listed), 866 s"
term-rate-chains,2026-12-24,55e9bf5,bgu,bench,,,,,,,,"scripts/term_rate_chains.py at 6a2f529, four-state bench workload run: 26 chains of the generator 0.8431 to 0.8810 terms per cycle, median 0.8690, 15 below 0.8722; dihedrals alone 0.5622 to 0.5628 (8 chains); 9 dihedrals and 7 angles in turn 0.7092 to 0.7163 (8 chains)"
release13-layout,2026-12-24,a92fb6e,bgu,6_final,105.3,0.0,10.3,,,163211.9,18223,"make views from an empty folder, 8 threads; partition netlist unchanged by issue 22, so its layout is release 1.2's; top laid out again with the force output mended and the memories derated by 10%"
release13-record,2026-12-24,a92fb6e,bgu_bank,signoff,3.4,,5.8,,0,30874.8,63712,"sign-off with --record on the release 1.3 build; SIGNOFF OPEN: 27 passed, open goals; figures as recorded for release 1.2"
release13-record,2026-12-24,a92fb6e,bgu,signoff,115.6,,7.7,,0,163211.9,6949,"sign-off with --record (synthesized cells 6,771 to 6,949); SIGNOFF OPEN: 28 passed, open levels, goals; IR 1.32%, 336.4 mW, mutants 86.7% and 95%; aspect goal: same tool error"
release13-checks,2026-12-24,a92fb6e,bgu,flat,6.3,0.0,6.1,,,,,"project checks of make signoff on the release 1.3 build: 9 passed, 1 open (check-utilization-bgu_bank); flat insertion 547.3 ps, skew 60.1 ps, port registers within 1.9 ps, 0 inputs under budget; floorplan fault copies all caught"
ci-a92fb6e,2026-12-24,a92fb6e,bgu_bank,3_1_gplace,,,,,,,,".ci/run in a fresh clone with an empty HOME, 8 threads, beside the layout and other runs: 9 passed, 1 open (check-gplace-utilization-bgu_bank, listed), 1643 s"
release13,2026-12-24,7ab8dbb,bgu,signoff,115.6,,7.7,,0,163211.9,6949,"make signoff in a fresh clone on a copy of the a92fb6e build, 131 min at 8 threads; bgu_bank SIGNOFF OPEN 27 passed (open goals), bgu SIGNOFF OPEN 28 passed (open levels, goals), record passed at both levels; project checks 11 passed, 1 open"
