run,level,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
tile-01-standin,tile,383cfbf,route,18.5,0,4.7,0,0,,stand-in multiply-accumulate block to bring up the flow (12.8k cells, 30% at 82 um)
tile-02-first,tile,c33c78c,route,18.9,0,4.0,0,0,6737,first real tile at two multipliers: 41% routed at 82.08 um square
tile-03-k3-sized,tile,fdee4d1,signoff timing,12.3,0,9.6,0,0,5594,three multipliers; outline 74.79 um from the area formula; 59.9% routed; layout decks timing power ir pass
engine-01-floorplan,engine,daee012,global route after place,,,,2492,,,real hub netlist with stand-in tiles; corridor between spinor rows 10.8 um
engine-02-corridor,engine,daee012,global route after place,4.1,,-20,43,,,corridor widened to 32.4 um; scan pins moved next to their tiles
engine-03-first-signoff,engine,95750e2,signoff whole run,41.9,0,7.1,0,0,137599,27 checks pass; gatesim ir levels record fail; 221 mW; drop 1.76% VDD 2.25% VSS
engine-flow-route,engine,ef2303e,route,34.3,0,7.6,0,0,137599,flow figures at route: 54927 cells; no edge over its physical tracks
flat-01-engine,engine+tile,95750e2,flat timing,30.8,0,7.1,,,,all eight tiles with their parasitics; func and shift at SS and FF
engine-04-ir,engine,a4f0ecc,signoff power ir,33.2,0,7.2,0,0,137599,register-file straps + denser M8/M9 + bump origin; drop 0.94% VDD 1.06% VSS
engine-05-final,engine,ef05b00,signoff whole run,39.8,0,6.8,0,0,137599,SIGNOFF PASS; 220.8 mW; drop 0.94% VDD 1.06% VSS; 54384 cells
tile-04-final,tile,3840c50,signoff whole run,12.3,0,9.6,0,0,5594,SIGNOFF PASS on the frozen RTL
flat-02-engine,engine+tile,ef05b00,flat timing,30.4,0,6.8,,,,layout tool's timer on the final layouts; OpenROAD left the nets across tile edges unannotated (hold 0.8 there)
closure-01-tile,tile,1b46da5,signoff release run,12.3,0,9.6,0,0,5594,make signoff THREADS=8 on a clean checkout; SIGNOFF PASS with the release bars; layout unchanged since 3840c50
closure-01-engine,engine,1b46da5,signoff release run,39.8,0,6.8,0,0,137599,same run; SIGNOFF PASS with the release bars; own checks pass; flat setup +30.4 hold +6.8; 2751 s from an empty build
release-1.0-tile,tile,833007b,signoff release run,12.3,0,9.6,0,0,5594,make signoff THREADS=8 on a clean checkout; SIGNOFF PASS with the release bars; same layout as closure-01
release-1.0-engine,engine,833007b,signoff release run,39.8,0,6.8,0,0,137599,same run; SIGNOFF PASS with the release bars; own checks pass; flat setup +30.4 hold +6.8; abstract leaves the notch free
recovery-01-tile,tile,f836a5a,route,15.3,0,8.3,0,0,3064,scan chains by clock gate and leaf; hold repair with delay cells on missed ends only; 82 hold buffers (1.0: 1078)
recovery-01-engine,engine,f836a5a,signoff record run,51.9,0,4.7,0,0,137599,memory clock gates and lead; 60 hold buffers (1.0: 2690); 173.05 mW; gatesim failed on done after power-up
release-1.1-tile,tile,8c06460,signoff release run,17.2,0,7.7,0,0,5594,make signoff THREADS=8 on a clean checkout; SIGNOFF PASS with the release bars; 9.28 mW; cell area 3064.06 um2; 18911 cells
release-1.1-engine,engine,8c06460,signoff release run,33.9,0,5.6,0,0,137599,same run; SIGNOFF PASS with the release bars; 173.05 mW; cell area 7984.91 um2; 51735 hub cells; flat setup +33.8 hold +5.6; 1992 s
eco-01-edit,engine_eco1,72346bb,eco edit,-310.0,,3.0,0,0,,first ECO edit on the RTL patch of 72346bb with the stage scripts before 0d22258: run length decoded in the same cycle as the queue's next head; flow timing at route
eco-01-leaves,engine_eco1,0d22258,eco repair,25.4,0,7.0,0,0,8006,run length in two flops; no new flop on the operand flops' leaves; flow timing at route
eco-01-signoff,engine_eco1,79a3609,signoff record run,35.3,0,5.8,0,0,137599,SIGNOFF PASS; 165 cells added 17 removed 16 renamed; 173.17 mW; cell area 8006.26 um2; select_cycles_per_run 0
release-1.2-tile,tile,79a3609,signoff release run,17.2,0,7.7,0,0,5594,make signoff THREADS=8 on a clean checkout; tile of release 1.1 rebuilt; SIGNOFF PASS with the release bars
release-1.2-engine,engine,79a3609,signoff release run,33.9,0,5.6,0,0,137599,same run; engine of release 1.1 rebuilt byte for byte; SIGNOFF PASS with the release bars
release-1.2-engine_eco1,engine_eco1,79a3609,signoff release run,35.3,0,5.8,0,0,137599,same run; SIGNOFF PASS with the release bars; 165 cells added 17 removed; 173.17 mW; flat setup +35.2 hold +5.8; 3731 s in all
spares-01-tile,tile,0a52ef8,final,9.3,0,6.9,0,0,5594,224 spare cells in 16 clusters (1.18%), worst cell 12.8 um from a cluster; cell area 3076.35 um2, 74 hold buffers
spares-01-engine,engine,0a52ef8,final,28.9,0,4.5,0,0,137599,602 spare cells in 43 clusters (1.12%), worst cell 25.5 um from a cluster, six channel clusters; hub cell area 8264.37 um2, 480 hold buffers
base-01-tile-record,tile,1505c3d,signoff record run,10.8,0,3.3,0,0,5594,--record; SIGNOFF PASS; 192 spare cells in 16 clusters; cell area 3084.52 um2; 79 hold buffers; 9.36 mW
base-01-engine-record,engine,1505c3d,signoff record run,29.7,0,4.5,0,0,137599,--record; SIGNOFF PASS; fabric registers 122.9 ps SS; 609 hub hold cells; 516 spare cells in 43 clusters; cell area 8249.76 um2; 174.11 mW; flat setup +29.3 hold +4.4
release-1.3-tile,tile,5b5e7c6,signoff release run,10.8,0,3.3,0,0,5594,make signoff THREADS=8 on a clean checkout; SIGNOFF PASS with the release bars; 192 spare cells; cell area 3084.52 um2; 79 hold cells
release-1.3-engine,engine,5b5e7c6,signoff release run,29.7,0,4.5,0,0,137599,same run; SIGNOFF PASS with the release bars; fabric registers 122.9 ps SS; 609 hub hold cells; 516 spare cells; 174.11 mW; cell area 8249.76 um2; flat setup +29.3 hold +4.4; 2230 s
release-1.3-handoff,engine,5b5e7c6,hand-off read-back,,,,,,,LEF and GDS read back equal; netlist and SDC equal to sign-off in func mode; five shift-mode figures differ (stage flops unclocked in OpenSTA behind gates held open by scan_en); target fails
handoff-02-shift-gates,engine,a825d06,hand-off read-back,,,,,,,release 1.3 build; shift SDCs set the 40 hub and 11 tile clock gate test pins to don't care and count from sign-off's reference registers; netlist read-back equals sign-off within 0.001 ps in both modes; cut stops on held gates; target passes
eco-02-three-clusters,engine_eco2,a1141e3,signoff,29.9,0,4.5,0,0,137599,first ECO 2 layout (12 spare cells of three clusters); SIGNOFF FAIL on electrical alone: 10 pins over the 320 ps slew limit at SS (spare_c09_ao22/A2 401 ps) on 110 to 140 um of new wire from the slots' INVx1 and a flop's QN
eco-02-record,engine_eco2,04e9aa5,signoff record run,29.9,0,4.6,0,0,137599,15 spare cells of four clusters (c12 drives the slots' bit 69; c01's buffer the long_done QN); SIGNOFF PASS with --record; cells added/removed/resized/moved 0; V5 and above unchanged; worst slew 231 ps; 778 um of new wire on M2-M5
release-1.4-tile,tile,0ffaee3,signoff release run,10.8,0,3.3,0,0,5594,make signoff on a clean checkout; SIGNOFF PASS with the release bars; layout that of 1.3
release-1.4-engine,engine,0ffaee3,signoff release run,29.7,0,4.5,0,0,137599,same run; SIGNOFF PASS with the release bars; layout that of 1.3
release-1.4-engine_eco2,engine_eco2,0ffaee3,signoff release run,29.9,0,4.6,0,0,137599,same run; SIGNOFF PASS with the release bars; DEF equal to the record run's; ECO ends at least +372.9 ps setup SS and +19.1 ps hold FF on sign-off parasitics; 4268 s for the whole run
release-1.4-handoff,engine_eco2,0ffaee3,hand-off read-back,,,,,,,engine handed off from the ECO level with 15 used spares marked; LEF and GDS read back equal; netlist and SPEF equal to sign-off within 0.001 ps in func and shift; shift SDCs carry 40 set_logic_dc lines; target passes in 985 s
833-a-tile,tile,02d3bf7,route,-49.4,-221.2,3.9,0,0,5838,1.4 RTL at 833 ps; rst_n to the product gate's enable; die 76.41 um from the synthesized area
833-a-engine,engine,02d3bf7,route,7.8,0,2.6,0,0,137599,1.4 RTL at 833 ps; twist factor into the product; hub area with 76.41 um tiles
833-b-tile,tile,working tree after 28440c1,route,-54.1,,,0,0,5921,reset registered in the tile; site_start to the link gate's enable
833-b-engine,engine,working tree after 28440c1,route,-5.0,,,0,0,137599,sum output into the twist product on 14 ends; tiles 76.95 um in the fixed L
833-c-tile,tile,working tree after 28440c1,route,25.1,0,6.6,0,0,5963,stall and site_start budgets 300 ps; die 77.22 um over the 5800 um2 limit
833-f-tile,tile,working tree after a7bd324,route,1.8,0,5.0,0,0,5715,operand selects by lane half; synthesized 2765.7 um2; die 75.60 um
833-f-engine,engine,working tree after a7bd324,route,5.0,0,4.3,0,0,137599,twist products in two parts; engine LEF equal to 1.4's
833-g-tile,tile,e710b12,route,11.7,0,7.4,0,0,5715,spinor budget 615 ps and 10 ps setup margin
833-g-engine,engine,e710b12,final,11.1,0,5.4,0,0,137599,10 ps setup margin; +20.7 ps at route
record-2.0-tile,tile,995c66f,signoff record run,20.7,0,7.6,0,0,5715,SIGNOFF PASS; XOR2x2 swapped for the V0.M1.AUX.3 marker; 3146.68 um2 cells; 10.15 mW
record-2.0-engine,engine,995c66f,signoff record run,8.1,0,3.9,0,0,137599,SIGNOFF PASS; worst end a func-mode scan input; 8462.71 um2 cells; 184.06 mW; 10.24 ns and 1.885 nJ a site; flat +9.8 and +3.9 ps
release-2.0-tile,tile,2e20d61,signoff release run,20.7,0,7.6,0,0,5715,SIGNOFF PASS with the release bars; DEF equal to the record run's
release-2.0-engine,engine,2e20d61,signoff release run,8.1,0,3.9,0,0,137599,SIGNOFF PASS with the release bars; DEF and LEF equal to the record run's; every own check passed; 2066 s for the whole run
release-2.0-handoff,engine,2e20d61,hand-off read-back,,,,,,,both levels handed off from their own builds; LEF and GDS read back equal; netlist and SPEF equal to sign-off within 0.001 ps in func and shift; 842 s
probe-2.1-engine,engine,c500d76,global route at placement,16.3,0,-13.6,45,,,the L's placement of 2.0 by the same probe as the derivative's; markers south/middle/north 37/7/1
rect-01-first,engine_rect,c500d76,global route at placement,48.9,0,-13.7,27,,,first macro plan of the rectangle: corridor 41.28 um and hub strips 19.70 um; markers 5/19/3; accepted
rect-01-first,engine_rect,c500d76,route,23.6,0,1.9,33,0,,global route after the tree 33 overflowed edges (the L 22); hold before the ECO stage
rect-02-scan-enable,engine_rect,dc93858,signoff,30.0,0,3.8,,0,105463,ECO stage repairs the scan enable tree's slew with scan_en's case analysis lifted: 45 SE pins at 329.8 ps against 320 ps before; SIGNOFF PASS in the --record run
rect-03-hold-recovery,engine_rect,c533ea4,signoff,30.0,0,3.8,,0,105463,ECO stage removes 20 lone delay cells with 10 ps of hold to spare without them: hub hold repair 642 to 622 (bar 630); SIGNOFF PASS in the --record run
release-2.1-tile,tile,ae8c340,signoff release run,20.7,0,7.6,0,0,5715,SIGNOFF PASS with the release bars; DEF LEF GDS and Liberty equal to a build of 2e20d61
release-2.1-engine,engine,ae8c340,signoff release run,8.1,0,3.9,0,0,137599,SIGNOFF PASS with the release bars; DEF LEF and GDS equal to a build of 2e20d61
release-2.1-engine_rect,engine_rect,ae8c340,signoff release run,30.0,0,3.8,0,0,105463,SIGNOFF PASS with the release bars; DEF LEF and netlist equal to the record run's; every own check passed at both engines; 5895 s for the whole run
release-2.1-handoff,engine_rect,ae8c340,hand-off read-back,,,,,,,all three levels handed off from the release build; LEF and GDS read back equal; both engines' netlist and SPEF equal to sign-off within 0.001 ps in func and shift; 3380 s beside a CI run
rf64-01-plan-a,engine_rf64,57a366b,route probe at placement,6.0,0,-10.8,18,,,first macro plan of the engine on 64-word files: FIFO rows at 4.32 and 34.56 um, spinor rows at 69.12 and 183.6 um, corridor 30.48 um; markers 9/9/0; accepted (the L 45 edges from the same stages)
rf64-01-plan-b,engine_rf64,57a366b,route probe at placement,5.3,0,-10.1,36,,,plan A with the gaps above the FIFO stack and below the link row cut from 5.4 to 2.16 um: spinor rows at 64.8 and 187.92 um, corridor 39.12 um; markers 9/27/0; worse than A, run for the record
rf64-02-first,engine_rf64,57a366b,signoff,28.4,0,0.6,0,0,8489,first layout of plan A; every check passed but the record; 775 hub hold cells; 190.73 mW
rf64-02-release-candidate,engine_rf64,0351d5a,signoff record run,32.3,0,4.8,0,0,8462,SIGNOFF PASS; fork cells and held repairs; 604 hub hold cells; 190.78 mW and 1.953 nJ a site
release-2.2-engine_rf64,engine_rf64,8143c37,signoff release run,32.3,0,4.8,0,0,8462,SIGNOFF PASS at all four levels with the release bars; DEF LEF and netlist equal to the record run's; tile L and rectangle equal to the 2.1 release build; every own check passed at the three engines; 7702 s for the whole run
release-2.2-handoff,engine_rf64,0351d5a,hand-off read-back,,,,,,,the derivative handed off from the development build of 0351d5a and read back; netlist and SPEF equal to sign-off within 0.001 ps in func and shift
