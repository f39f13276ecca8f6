run,netlist,stage reached,WNS ns,TNS ns,hold ns,overflow,DRC count,area um2
synth_generic_abc,trial copy of the RTL,synthesis stopped in generic ABC,not measured,not measured,not measured,not measured,not routed,not measured
trial_placement,trial copy of the RTL,global placement,not measured,not measured,not measured,not measured,not routed,3642439
first_integrated,integrated RTL before scan stitching,placement and trial global route,-9.64,-3328.52,-0.74,0,not routed,3068174
scan_head_crossing,integrated RTL with scan chains,placement and trial global route,-9.56,-3654.77,-0.70,0,not routed,3070056
placed_timing_round1,RTL after the first timing round (commit 03db583),detailed placement and trial global route,-5.70,-1235.07,-0.70,0,not routed,3123385
first_full_pass,RTL of the first timing round (commit be3108d),global route (stopped in hold repair),-0.55 (func slow after the tree),-3.50,-0.10 (func fast after the tree),0,not routed,3307330
freeze_pass,frozen RTL (commit b322044),GDS with seal ring and fill; whole sign-off run,-1.580 (func slow),-276.5,-0.209 (func fast),0,0 in the router; sign-off drc fails density,3393961
closure_pass,frozen RTL (commit b322044) with the flow of commit 1b212b0,GDS with seal ring and fill; whole sign-off run,-0.974 (func slow; core logic -0.100),-49.6,met in func and bist; capture removal -1.828,0,0 in the router; sign-off drc: 32 density windows,3439035
closure_pass_2,frozen RTL (commit b322044) with the flow of commit 57f661e,GDS with seal ring and fill; whole sign-off run from a clean checkout (make signoff),+0.022 (func slow); shift and capture hold -0.233; capture recovery -3.580,-7.27 (capture slow: recovery 7.16 and tx_clk 0.11),met in func and bist; shift and capture -0.233,0,0 in the router; sign-off drc: 31 density windows,1656360 (sign-off cell_area_um2)
closure_pass_3,frozen RTL (commit b322044) with the flow of commit 14d65f4,GDS with seal ring and fill after the post-route ECO; whole sign-off run (make signoff),+0.046 (func slow); every mode met,0.00,+0.081 (func fast); shift and capture +0.081,0,0 in the router; sign-off drc: no marker,1664012 (sign-off cell_area_um2)
release_tree_grt,frozen RTL (commit b322044) with the flow of commit fed7567 (tree of release 1.0),global route (flow view with both corners loaded),-1.936 at the tx_data pads (flow view artefact); clk_core +0.157,-23.22,+0.098,0,not routed,1658930 (standard cells)
clock_tree_rebuild_grt,frozen RTL (commit b322044) with the flow of commit 805e626 (rebuilt tree),global route (flow view with both corners loaded),-1.360 at the tx_data pads (flow view artefact); clk_core +0.119,-15.62,+0.074,0,not routed,1623390 (standard cells)
rebuilt_tree_routed,frozen RTL (commit b322044) with the flow of commit 805e626 and the ECO of commit 45b9b95,routed base chip (6_final); post-route ECO stopped in its first routing session,+0.180 (func slow; extracted base before the ECO),0.00,+0.080 (func fast); shift slow -0.321 before the ECO's repair,0,0 in the router; one antenna net in the ECO's routing when stopped,not measured
eco_release_candidate,frozen RTL (commit b322044) with the flow of commit 805e626 and the ECO of commit d5f66db,GDS with seal ring and fill; sign-off run again alone,+0.184 (func slow; sign-off slack),0.00,+0.100 (func fast),0,0 (sign-off drc),1626532 (cell area in sign-off's figures)
closure_pass_4,frozen RTL (commit b322044) with the flow of commit 805e626 and the ECO of commit 5f69a15; sign-off at commit 80d1c36 (release 1.1),GDS with seal ring and fill; SIGNOFF OPEN (routing tool row alone),+0.178 (func and bist slow; sign-off slack),0.00,+0.100 (fast),0,0 (sign-off drc),1626161 (cell area in sign-off's figures)
port_mends,RTL of commit c8b5c18 (frozen RTL with the port mends) with the flow of commit c8b5c18 and the ECO of commit 5f69a15; sign-off at commit f09b033 (release 1.2),GDS with seal ring and fill; SIGNOFF OPEN (routing tool row alone),+0.197 (func and bist slow; sign-off slack),0.00,+0.100 (fast),0,0 (sign-off drc),1637267 (cell area in sign-off's figures)
antenna_diodes,RTL of commit c8b5c18 (release 1.2's) with the ring spacing and macro pin diodes of commit 9777669; sign-off at commit 9777669 (release 1.3),GDS with seal ring and fill; SIGNOFF OPEN (routing tool row alone),+0.307 (func and bist slow; sign-off slack),0.00,+0.100 (fast),0,0 (sign-off drc),1658833 (cell area in sign-off's figures)
