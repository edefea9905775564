stage,run,commit,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,notes
synth,synth-01,c6fbc8b+tree,0.002,0.000,,,,9468.9,30970,synthesis estimate at SS; 6540 registers
place,place-01,c6fbc8b+tree,0.064,0.000,-0.011,2,,10359.7,33355,ideal clocks; cells without 3471 taps; 54.7% of the L; global route +0.053 ns
place,place-02,c6fbc8b+tree,0.134,0.000,-0.012,0,,10355.3,33371,soft blockage on macro pin edges; global route +0.142 ns
cts,cts-01,08cd6d4+tree,0.026,0.000,0.010,,,,,SRAM clock pins on register leaves; leaves of 47; 1468 hold buffers; estimated wires
route,route-01,08cd6d4+tree,0.117,0.000,0.002,0,1126,,,markers at macro pin edges on M4 and at notch pins; not filled
route,route-02,08cd6d4+tree,0.152,0.000,0.009,0,0,10447,35493,extracted at SS and FF; sign-off setup +0.149 hold +0.007 ns; port_buffers failed on ce_credit[1]
route,route-03,08cd6d4+tree,0.134,0.000,0.009,0,0,10456,35591,port buffers kept; 55.2% of the L; global route +0.128 ns
signoff,ir-01,cb02fef,0.166,0.000,0.009,0,0,,35713,sign-off IR of signoff-01: VDD 7.55% VSS 8.06% at u_pt.u_way0; 71.1 of 80.4 mW in the SRAMs; thin M5 and M6 over the SRAMs
route,ir-02,464a8b7+grid,0.133,0.000,0.009,0,0,10531,35723,SRAM grids on M5 to M7; M8 2.0 and M9 4.0 um mesh; IR flow VDD 0.96% VSS 1.17%; sign-off VDD 0.90% VSS 1.15%; sign-off setup +0.136 hold +0.009 ns
synth,synth-02,7ab78d6,0.002,0.000,,,,9867.3,33532,batch depth 40 and the restructured loop; synthesis estimate at SS; 6943 registers
route,route-04,7ab78d6,0.128,0.000,0.009,0,0,11084,39222,die 179.28 x 149.04; 51.9% of the L placed; loop worst +0.358 ns routed; IR flow VDD 1.15% VSS 1.19%
route,loop-first40,7ab78d6+first loop,0.156,0.000,,0,0,,,first RTL of the loop at depth 40 for the record; loop worst +0.251 ns routed
signoff,signoff-01,cb02fef,0.166,0.000,0.009,0,0,5171.4,30196,whole run; failed structure crossings ir record
signoff,signoff-02,7ab78d6,0.137,0.000,0.009,0,0,5779.1,33521,whole run SIGNOFF PASS; IR 1.10%; 81.1 mW; 1.60 cycles per fault; map-done to replay 5
signoff,signoff-03,0d74792,0.137,0.000,0.009,0,0,5779.1,33521,make signoff from a clean checkout: SIGNOFF PASS with record and goals; own checks pass; figures equal signoff-02
signoff,signoff-04,4e6598f,0.137,0.000,0.009,0,0,5779.1,33521,make signoff --record under the corrected limits: SIGNOFF PASS; figures equal signoff-03; die area goal met
eco,eco-01,0ccdda7,,,,,,,227,netlist update only: row at first hold 227 cells added 29 removed; end-of-walk forms 327 and 398
eco,eco-02,9f30609,0.128,0.000,0.009,0,0,,241,repair held to the ECO's nets: setup -162 -> +128 ps; hold FF -11.7 -> +9.07 ps
eco,eco-03,9f30609,0.128,0.000,0.009,0,0,,264,least loaded leaves and hold on loaded leaves: hold FF +9.42 ps as the base
eco,eco-04,6a054a7,0.128,0.000,0.009,0,0,,260,chains balanced (953/954); floorplan check reads routed wires; 0 moved 0 resized
eco,eco-05,5843c76+hold,0.137,0.000,0.0099,0,0,,274,hold repair on routed wires: FF hold +9.079 -> +9.921 ps (base +9.094); 274 added 0 moved 0 resized
signoff,signoff-05,5e3c84e,0.137,0.000,0.0099,0,0,5804.6,34049,make signoff --record of both revisions: SIGNOFF PASS at fbs and fbs_eco; own checks of both pass; ECO 274 cells added 0 moved
signoff,signoff-06,d17ef4f,0.137,0.000,0.0099,0,0,5804.6,34049,release 1.0: make signoff --release from a clean checkout: SIGNOFF PASS at fbs and fbs_eco; records equal signoff-05; own checks pass
handoff,handoff-1.0,d17ef4f,0.128,0.000,0.0094,,,,,make handoff in the release checkout: both revisions' views and reports; LEFs same outline and pins
ci,ci-1.0,d17ef4f,,,,,,,,.ci/run in a fresh clone: ci: 14 passed 0 failed in 19 min 56 s
signoff,mutants-01,9c38c5b,,,,,,,,signoff --only lock design bench coverage mutants of both revisions with test=merge_order: sort array mutant caught; 30 of 30 and 19 of 20 in both
signoff,signoff-07,42bbe8f,0.137,0.000,0.0099,0,0,5804.6,34049,make signoff --record of both revisions with the merge order run: SIGNOFF PASS at fbs and fbs_eco; record equal to release 1.0; mutants 30 of 30 and 19 of 20 in both
signoff,proofs-01,061a506,,,,,,,,make prove-open-run and eco-prove-open-run: open-run mutant unobservable in both revisions (19 s / 21 s); prove-open-run-bad counterexamples on both bad patches
signoff,signoff-08,8d5ab9e,0.137,0.000,0.0099,0,0,5804.6,34049,release 1.0.1: make signoff --release from a clean checkout: SIGNOFF PASS at fbs and fbs_eco; records equal signoff-05 and signoff-07; own checks and proofs pass
handoff,handoff-1.0.1,8d5ab9e,,,,,,,,make handoff in the release checkout: both revisions' views and reports; LEFs same outline and pins
ci,ci-1.0.1,8d5ab9e,,,,,,,,.ci/run in a fresh clone: ci: 17 passed 0 failed in 21 min 3 s
power,power-01,42bbe8f,,,,,,,,power breakdown of signoff-07 (figures of signoff-08) at TT on test=workload: fbs 81.06 mW and fbs_eco 81.10 mW; SRAM clock pins 36.58 mW and fixed 33.00 mW; gating each SRAM clock pin by its enable saves an estimated 26.15 mW
power,power-02,cdbe392,0.131,0.000,0.0045,0,0,,,SRAM clock pins gated by their ports' enables; signoff --only power slack clocks electrical: 54.66 mW; FF hold +4.5 ps under release 1.0.1's +9.1 ps
power,power-03,1e6420e,0.130,0.000,0.0145,0,0,5880.5,31762,register groups gated and a 14 ps hold margin on extracted wires: whole sign-off of fbs passes but for the record; 53.03 mW; SRAM pins 76 ps after their registers at SS
signoff,proofs-02,3975b9c,,,,,,,,open-run proof on the gated RTL: both revisions PASS in 22 s; both bad patches give counterexamples
signoff,release-compare-01,cdbe392,,,,,,,,release 1.1 RTL against 1.0.1: 12 base runs (157152 cycles) and 12 ECO runs (192704 cycles) equal; fails on a register file clocked by the write enable
signoff,signoff-09,e109ea7,0.158,0.000,0.0135,0,0,5801.0,31762,release 1.1: make signoff --record of both revisions: SIGNOFF PASS at fbs and fbs_eco; 53.02 and 53.06 mW at TT; own checks and proofs pass; new figures recorded
signoff,signoff-10,8db8946,0.158,0.000,0.0135,0,0,5801.0,31762,release 1.1: make signoff --release from a clean checkout: SIGNOFF PASS at fbs and fbs_eco; records equal signoff-09; own checks and proofs pass
handoff,handoff-1.1,8db8946,,,,,,,,make handoff in the release checkout: both revisions' views and reports; LEFs same outline pins and notch
ci,ci-1.1,8db8946,,,,,,,,.ci/run in a fresh clone beside the release run: ci: 21 passed 0 failed in 30 min 44 s
ci,ci-1.1-lanes,5e14bea,,,,,,,,.ci/run alone in a fresh clone with the trace comparisons in the ECO lane: ci: 21 passed 0 failed in 26 min 40 s (31 min 55 s alone at 268a1b8 with them in the base lane)
analysis,speed-01,e58ec8d,-0.092,-115.1,,,,,,release 1.1's routed layouts timed at 1.0 ns: sign-off -92.0 ps (fbs_1g) and -111.6 ps (fbs_eco_1g); groups and causes; a trial of the RTL resynthesized at 1.0 ns closed the base at +75.5 ps and left the ECO at -78.3 ps
proofs,proofs-03,d1a2e7d,,,,,,,,make prove-descriptor-hold and eco-prove-descriptor-hold: PASS against release 1.1's scheduler in 42 s and 80 s; three bad inputs give counterexamples
release-compare,release-compare-02,d1a2e7d,,,,,,,,release-compare and eco-release-compare against release 1.1's RTL: 157152 and 192704 core cycles equal
hold,hold-01,e58ec8d,,,,,,,,router-to-sign-off FF hold gap traced to the parasitics (at most 2.9 ps); hold cells by endpoint group 4929 to 4172 (SRAM inputs 1562 to 767)
route,speed-02,e569081,0.0733,0.000,0.01414,0,0,11059,,first 1 GHz layouts of the RTL freeze: router +73.3 ps (fbs) and +19.5 ps (fbs_eco after 27 SLVT swaps) at SS
signoff,signoff-11,e569081,0.071,0.000,0.0138,0,0,5754.8,31069,release 1.2: make signoff --record at four levels: SIGNOFF PASS at fbs fbs_eco fbs_1g fbs_eco_1g; setup +71.0 and +32.6 ps at 1 GHz; 57.35 and 57.40 mW at 1 GHz; 52.98 and 53.02 mW at 800 MHz
hold,hold-02,07b05ef+exp,0.07241,0.000,0.01275,0,,11050,,hold margin by endpoint group (scan inputs 10.5 ps; the rest 13 ps) from global route on: hold cells 4172 to 4066 (2737 to 2536 on scan inputs); from the clock tree on 3962 with setup -14.3 ps; not kept
release-compare,release-compare-03,ce2af08,,,,,,,,release-compare-x and eco-release-compare-x in four states: 157152 and 192704 core cycles equal; the bad read mux fails all 12 runs
mutants,mutants-02,ce2af08,,,,,,,,sram-duty and eco-sram-duty: 17 ports within the plan's duties; the tracker's enable mutant (sign-off mutant 106) reads 100% against 30.3% and fails
signoff,signoff-12,07b05ef,0.071,0.000,0.0138,0,0,5754.8,31069,release 1.2 from a clean checkout: make signoff SIGNOFF_ARGS=--release at fbs fbs_eco fbs_1g fbs_eco_1g: SIGNOFF PASS at all four with the records equal to signoff-11; 87 min 7 s
handoff,handoff-1.2,07b05ef,,,,,,,,make handoff handoff-compare-bad handoff-grade-bad in the release checkout: both revisions at both grades; LEFs same outline pins and notch; grade check fails on all 21 faults; 45 s
ci,ci-1.2a,85c33bd,,,,,,,,.ci/run in a fresh clone with an empty HOME: ci: 30 passed 0 failed in 29 min 24 s
ci,ci-1.2b,f5d753e,,,,,,,,.ci/run with the early sign-off at all four levels: ci: 31 passed 0 failed in 30 min 19 s
ci,ci-1.2c,8ace650,,,,,,,,.ci/run with one shared base trace build and four compile jobs: ci: 31 passed 0 failed in 20 min 24 s
ci,ci-1.2,821d575,,,,,,,,.ci/run with the early runs side by side: ci: 31 passed 0 failed in 16 min 8 s
signoff,signoff-13,75c1c3a,0.071,0.000,0.0138,0,0,5754.8,31069,make signoff SIGNOFF_ARGS=--release again from a clean checkout with the SRAM duty check and four-state release comparisons among the own checks: SIGNOFF PASS at all four levels; records equal to signoff-11; 53 min 2 s
signoff,signoff-14,fb79a7a,0.032,0.000,0.0130,0,0,,31079,make signoff SIGNOFF_ARGS=--record on the spare base: SIGNOFF PASS at fbs fbs_1g fbs_eco fbs_eco_1g; setup +110.1/+360.1 (fbs) +31.9/+281.9 ps (fbs_eco); 58 min
loop,loop-groups-01,e569081,,,,,,,,make loop-groups on release 1.2's routed base and ECO at 1.0 and 1.25 ns: every loop group equal in the loop report and the group table; fbs_eco_1g worst loop group to_scheduler +42.8 ps
spare,spare-01,fb79a7a,0.032,0.000,0.0130,0,0,,31079,spare base against release 1.2 (signoff-13/signoff-11 vs signoff-14): 718 spares and 80 hop cells (1.98%); setup at 1 GHz +71.0->+110.1 (fbs) +32.6->+31.9 ps (fbs_eco); hold cells 4172->4260; SLVT 6.6%->11.8%
meco,meco-01,b91b076,0.041,0.000,0.0207,0,0,,,make meco on fbs_eco's routed layout: 22 edits and 5 rewires on spares; 52 nets routed again on M2-M4; masks M1-M6 V1-V5 changed; new paths +41.4 ps setup at 1 GHz; equivalence proved
bench,meco-bench-01,b91b076,,,,,,,,meco bench patch: 12 runs pass; DISABLE=0 191744 cycles equal to fbs_eco; DISABLE=1 189048 cycles equal to the base on FI/CE/MD/RP; bad inputs fail
signoff,signoff-15,b91b076,0.032,0.000,0.0130,0,0,,31060,make signoff --record SIGNOFF_LEVELS=fbs_meco fbs_meco_1g: SIGNOFF PASS at both; setup +31.6/+281.6 ps; 0 cells changed; 52 nets rerouted; 33 min
ci,ci-1.3,b91b076,,,,,,,,.ci/run in a fresh clone beside signoff-15 with three lanes: ci: 40 passed 0 failed in 26 min 0 s; lanes 1239/774/1558 s
ci,ci-1.3b,c130620,,,,,,,,.ci/run in a fresh clone at low priority beside signoff-16: ci: 41 passed 0 failed in 17 min 16 s; lanes 981/1032/924 s
signoff,signoff-16,79f3519,0.032,0.000,0.0130,0,0,,31079,make signoff SIGNOFF_ARGS=--release in a fresh clone with an empty build folder: SIGNOFF PASS at all six levels; records equal; 77 min 48 s; make handoff of three revisions in the same checkout
flow,base-def-01,975f2a1,,,,,,,,make final at 79f3519 (clean checkout) and at 975f2a1 from the same netlist: 6_final.def equal byte for byte (sha256 09cf3771...ac89)
place,compact-01,0b83d2f,0.080,0.000,0.0069,0,0,10622.4,34576,compact derivative's first floorplan: macro plan A (fault buffer north-west) +80.2 ps at placement against B +60.1 ps; 63.7% of the L; routed clean; sign-off clock skew 20.7 ps at SS
cts,compact-02,0b83d2f+settings,0.110,0.000,0.0140,0,0,,,tree builder bound 8 ps: its own skew 14.7 ps against 12.7 at 50 ps; bound not kept
cts,compact-03,2b0ecbf,0.104,0.000,0.0140,0,0,,,balance step on leaf and feed drivers: estimate 22.5 to 17.9 ps; sign-off skew 21.2 ps; estimate against sign-off correlation 0.943 (placement) and 0.777 (global route)
cts,compact-04,369f9d1,0.113,0.000,0.0135,0,0,,,tree on the default rule with the balance step: sign-off skew 18.8 / 17.6 / 17.9 ps at SS / TT / FF
cts,compact-05,ff16c97,0.107,0.000,0.0133,0,0,,39190,balance step tries every leaf size: estimate 15.9 ps; sign-off skew 14.2 / 14.9 / 16.7 ps at SS / TT / FF
signoff,signoff-17,ff16c97,0.107,0.000,0.0133,0,0,5710.97,31060,make signoff for fbs_compact and fbs_compact_1g with --record: SIGNOFF PASS at both; every own check of the four layouts passed; 41 min
ci,ci-1.4,740b926,,,,,,,,.ci/run in a fresh clone at low priority beside signoff-18 with four lanes: ci: 50 passed 0 failed in 16 min 37 s; lanes 891/995/929/376 s
signoff,signoff-18,740b926,0.032,0.000,0.0130,0,0,,31079,make signoff SIGNOFF_ARGS=--release in a clean clone beside the project (lock compared): SIGNOFF PASS at all eight levels; lock passed and records equal at every level; 102 min 33 s; make handoff of four layouts in the same checkout
ci,ci-1.4b,58f9d98,,,,,,,,.ci/run in a fresh clone alone: ci: 50 passed 0 failed in 16 min 5 s; lanes 871/963/924/396 s
place,wide-01,5543e2b,0.108,0.000,0.0069,0,0,10629.9,34936,wide derivative's first floorplan: fault buffer in one macro north-west facing a 27.07 um channel; 63.7% of the L; pins equal to fbs_compact's; routed clean; channel M5+M7 peak 35% and M6 over the macro 29%; spares 1.73% with 3.0% beyond 15 um
signoff,signoff-19,8b05bc8,0.077,0.000,0.0133,0,0,5696.45,31003,make signoff for fbs_wide and fbs_wide_1g with --record: SIGNOFF PASS at both; skew 17.95 ps; IR 0.88%; eco-spare-check failed on the tables' header lines and passed after fedccf4; 55 min
flow,sdc-01,6370dd1,,,,,,,,release 1.4's constraints and the current ones written back by the timer on the base's netlist: equal in func and shift but for the date line; fbs_wide's adds the derate on fakeram7_256x256
ci,ci-1.5,3a091c6,,,,,,,,.ci/run in a fresh clone at low priority beside signoff-20 with five lanes: ci: 62 passed 0 failed in 19 min 52 s; lanes 1008/1188/1092/533/348 s; make ci-wide (8b05bc8) and ci-compact (efdd110) alone in fresh clones passed 11 and 15 steps
signoff,signoff-20,3a091c6,0.032,0.000,0.0130,0,0,,31079,make signoff SIGNOFF_ARGS=--release in a clean clone beside the project (lock compared): SIGNOFF PASS at all ten levels; lock passed and records equal at every level; 147 min 36 s; released DEFs equal to 740b926's; make handoff of five layouts in the same checkout
mend,mend-01,3a56e00,0.109,0.000,0.0134,0,,,31264,RTL mended (tag pool; counter copy loop; status pair) and every layout made again; flow setup +108.96 (fbs) +24.98 (fbs_eco) +24.57 (fbs_meco) +95.26 (fbs_compact) +89.61 ps (fbs_wide); --only slack clocks at 1 GHz: +110.0/+59.5/+58.8/+100.4/+94.0 ps; skew 19.4/19.9/20.0/23.3/20.8 ps; derivatives miss their 20 ps goal
signoff,signoff-21,814f668,0.360,0.000,0.0134,0,0,,31253,signoff run --record of fbs on the mended RTL's layout: SIGNOFF PASS (28); fbs_meco SIGNOFF FAIL (frozen M7 via; crossings on the old spare name; no synthesized netlist built); fbs_eco and the 1g levels unfinished at landing
power,duty-01,3647f82,,,,,,,,SRAM port duties on the workload run: release 1.5 (65f3786) tracker 29.35% of 17155 edges; mended RTL 30.42% of 16899 (53 more descriptors); ceilings now the mended duties rounded up plus one point
mend,mend-02,8e6ee6b,0.098,0.000,0.0139,0,,,31515,metal-only needs_slot edit on a net without M7 (frozen 11 of 11); balance step moves register clock gates: compact 24.4 to 15.7 ps (9 gates lifted) and wide 24.1 to 16.0 ps by the estimate; flow setup at 1.0 ns +108.96/+24.98/+24.54/+97.57/+82.09 ps; fbs_eco counts 546 ECO cells against 400
ci,ci-mend-02,c39dc85,,,,,,,,.ci/run in a fresh clone with an empty HOME beside the layout runs: ci: 64 passed 0 failed in 27 min 34 s; again at 71302c0: 64 passed 0 failed in about 23 min
signoff,signoff-22,8e6ee6b,0.054,0.000,0.0104,0,0,,31253,make signoff SIGNOFF_ARGS=--record (own checks all passed) and fbs_meco_1g fbs_compact_1g fbs_wide_1g by the same command: SIGNOFF PASS at 8 levels; fbs_eco FAIL (goals: eco_cells 546 over 400); fbs_eco_1g not run; skew 18.6 ps (fbs_compact) and 16.7 ps (fbs_wide)
eco,eco-06,035292b,0.025,0.000,0.0133,0,0,,,ECO synthesis at low effort: netlist update brings 204 cells (was 375 at the default effort; 241 high; 280 max; 310 goal speed); ECO stage 302 cells added 31 removed 0 moved 0 resized (was 528/66/0/15); flow setup at 1.0 ns +24.77 ps; metal-only edits on the AND4/AND5 found again: 0 nets changed on M7 to M9; meco setup +24.81 ps
signoff,signoff-23,50d8a64,0.049,0.000,0.0128,0,0,,30906,signoff run --record level by level: SIGNOFF PASS fbs_eco fbs_eco_1g (eco_cells 302 of 400) fbs_meco fbs_meco_1g (53 nets rerouted; first runs failed only the old goal of 52); fbs_eco_1g killed once for memory with four levels side by side
signoff,signoff-24,dd6e705,,,0.0104,0,0,,,release run in a clean clone beside the project (FLOW_THREADS=4 make signoff SIGNOFF_ARGS=--release): SIGNOFF PASS at 9 levels with lock and record equal; fbs_wide_1g not ended when the run was last read; base ECO and metal-only final DEFs equal to the working build
release-compare,release-compare-04,d5eaf69,,,,,,,,each earlier reference with its mends (tests/cases/mends/) and no list: trace-compare and release-compare(-x) 12 runs 180896 core cycles equal; eco-release-compare(-x) 12 runs 216528 equal; every bad case fails
ci,ci-trace-01,58d4d12,,,,,,,,.ci/run in a fresh clone with an empty HOME: ci: 64 passed 0 failed in 24 min 47 s; trace-compare release-compare release-compare-x 180896 and eco-release-compare eco-release-compare-x 216528 core cycles equal
mutants,mutants-03,269613f,,,,,,,,retry buffer end-of-batch mutant (tests/cases/mutants/batch_end_to_t0.patch): locked bench 12 runs pass on it; test=directed passes base ECO and metal-only RTL (104 checks) and fails the mutant with 3 errors in its case; signoff --only faults (faults-01) PASS 1 of 1 in 102 s
ci,ci-directed-01,269613f,,,,,,,,.ci/run in a fresh clone with an empty HOME: ci: 68 passed 0 failed in 27 min 38 s; bench-directed eco-bench-directed meco-bench-directed pass (104 checks) and bench-directed-bad fails the mutant in its case; lock passes
mutants,mutants-04,44acb5e,,,,,,,,retry buffer end-of-batch case in test=limits_table: bench eco-bench meco-bench wide-bench 12 of 12 pass; on the mutant 11 runs pass and limits_table fails with 3 errors in the case; bench-bad passes and fails with the bench of c3f3f7d (the limits table run passes the end-of-batch mutant)
signoff,signoff-25,44acb5e,0.049,0.000,0.0104,0,0,,31253,signoff run --record of every level with the end-of-batch case in test=limits_table: SIGNOFF PASS at all ten levels; runs/signoff.csv unchanged; fbs faults batch_end_to_t0 caught by bench:run/test=limits_table; the first fbs_meco run failed size equiv and gatesim on a missing synthesized netlist and passed after make meco-synth
ci,ci-bench-01,4209171,,,,,,,,.ci/run in a fresh clone with an empty HOME beside the metal-only sign-off: ci: 64 passed 0 failed in 29 min 52 s; bench-bad fails the end-of-batch mutant in test=limits_table
