Palmchat-BF
===========

Palmchat-BF is the talk-through processor of an industrial hearing-protection
headset: a binaural MVDR beamformer with a coherence postfilter. It takes
256-bin STFT frames from four microphones every 0.5 ms, applies a left-ear
and a right-ear weight vector and one common postfilter gain per bin, and
returns two complex values per bin. In the background it tracks the noisy and
noise-only covariances, solves new weights by LDL^H once per hop and maps the
interaural coherence to the gain and the noise gate. The chip is one flat
level, `palmchat_bf`, in IHP SG13G2: a 69-pad ring, fourteen single-port SRAM
macros and the logic, at 117.5 MHz.

<img src="runs/layout.png" width="360" alt="palmchat_bf, finished GDS">

The picture is the finished GDS of run `port_mends`
(`runs/port_mends.rst`): pad ring with bond pads and seal ring, the
fourteen macros in their rows and the routed core, drawn by
`flow/layout_picture.py` (`make flow-picture`).

Release 1.2 is commit f09b033 (named by its hash; no tag is kept in this
repository), built by run `port_mends`: the whole flow from an empty build
folder on the RTL of commit c8b5c18, then `make signoff SIGNOFF_ARGS="--record
-j 10"` in a clone of main, where `flow/run.tcl` found every stage current
(`runs/port_mends.rst`, How the build was made). Its verdict is SIGNOFF
OPEN: 28 checks passed and the one open item is routing's tool row (the
kit's pad bond connections on TopMetal2, below). By sign-off's terms the
chip is not signed off, since only SIGNOFF PASS is; nothing but that tool
row stands between it and a pass. Every own script passes (`own checks: 10
passed, 0 failed`).

Release 1.2 against release 1.1 (commit 80d1c36, run `closure_pass_4`): the
RTL mends four faults found at the ports, each with a test that fails on the
RTL before it (`runs/port_mends.rst`, What changed). A ring transaction
framed before the ring leaves reset is ignored whole, every bin of a frame
is mapped with the GAIN_MIN and GATE_THRESHOLD loaded at its own frame start
whatever the host's pacing, STATUS.solver_busy shows only a sweep that reads
the steering macros so that the steering replacement ends under spread
frames, and a core soft reset that aborts MBIST never records a result. The
rx FIFO's storage-to-head path is bounded at 6.5 ns from its synchronizer
relation. The flow, the clock tree and the post-route ECO are those of
release 1.1, run at 12 threads.

RTL freeze
----------

The RTL was frozen at commit b322044, the second timing round of the solver
and the reciprocal unit. The outline was derived from that RTL for 53%
utilization at the floorplan (`doc/spec/floorplan.rst`, Outline): core
2,426.40 x 2,426.76 um, die 3,172 x 3,172 um (10,061,584 um2, a locked goal).
The RTL of release 1.2 is commit c8b5c18, that RTL with the four port mends
of `runs/port_mends.rst`, laid out in the same outline. Later RTL changes
need a reason from a report, a review or a failing test, recorded in `runs/`.

Targets
-------

Figures are from run `port_mends` (release 1.2) unless another run is
named.

| target | limit | measured | from |
|---|---|---|---|
| solver cycles per bin (worst bin) | 192 | 178 | bench `workload`, sign-off bench check |
| solver cycles per burst frame | 49,152 | 44,183 | bench `workload` |
| apply latency, west pads to east pads | 200 ns | 161.63 ns (bench 144.70 ns plus the routed pad and tree delays, slow corner) | `scripts/apply_latency.tcl` |
| clk_core period, slow corner, func and bist | 8.510 ns | setup met, +0.197 ns | sign-off slack |
| hold, every corner, func and bist | 0 ns | met, +0.100 ns (fast) | sign-off slack |
| shift and capture, 40 ns tester clock | 0 ns | met at every corner: setup +0.876 ns (shift and capture, slow), hold +0.100 ns (fast); capture recovery and removal met | sign-off slack |
| clock pin slew, typical | 150 ps | every register clock pin within it (sign-off clocks, 38 of 38 items); own report: no clock network pin over 150 ps at the typical corner, worst 134.9 ps at the input of `clock_wire_160` (release 1.0: 37 pins over, worst 467.2 ps) | sign-off clocks; `scripts/clock_report.sh` |
| macros clocked early (slow, fast) | 0.8 ns, 0.35 ns | 1.171 ns, 0.437 ns on the routed chip | `scripts/clock_report.sh` |
| slew, capacitance, fanout | Liberty's limits | every pin met (37 of 37 items), the output pads held to their tables at the board load (10 pF, tap_tdo 9.5 pF) | sign-off electrical |
| burst power | | 156.29 mW over the burst window (136.08 mW core and macros) | sign-off power, `scripts/ir_em.py` |
| static IR drop per rail at 1.25x peak power | 2% (1.6% at 1x) | VDD 1.31% at 1x, 1.64% at 1.25x; VSS 0.80%, 1.00% | sign-off ir, `scripts/ir_em.py` |
| current density, 1.25x load | 70% of the LEF DC limit | worst judged item 42.9% (Metal1 rail), pad connections 17.9% | `scripts/current_density.py` |
| core utilization at RTL freeze | 53% | 52.93% at the floorplan of the frozen RTL, which set the outline; 53.15% at the floorplan of release 1.2's RTL in the same outline, within the check's 3 points; 57.84% on the final database (not judged) | `scripts/utilization.tcl` |
| die area | 10,061,584 um2 | 10,061,584 um2 | sign-off goals |
| standard cells | about 69,000 synthesized logic cells at one solver lane (the specification's plan, corrected from the first estimate of 32,000 after trial synthesis) | 70,445 logic cells, the figure that sign-off's size check counts; its `synth_cells` of 140,862 counts ABC's buffers and ties as well; 81,883 at the floorplan with scan flops, 98,388 placed on the final chip | sign-off size; `scripts/utilization.tcl` |
| mutants | 26 of 30, 14 of 20 | pass, 86.7% of all and 80.0% of control mutants killed (sign-off mutants, survivors listed in its report) | sign-off mutants |
| coverage | 90% lines and branches | pass | sign-off coverage |
| DRC | no marker | no marker on the main deck (the kit's Pad.fR markers inside its pads noted, not counted); the extra rules were not run on this GDS (last run: GDS of run `closure_pass_2`, no marker of their own) | sign-off drc |
| LVS | clean | clean | sign-off lvs |
| TAP and MBIST on the netlist | pass | TAP passes at the slow and fast corners (409 s, 404 s); MBIST passes at both and finds the injected fault (1,578 s and 1,409 s, fault runs 1,601 s and 1,682 s) (`runs/netlist_sims.rst`) | `make netlist-tap netlist-mbist` |

Closed and open
---------------

Closed:
- Specification, host interface, integration notes, pinout table and the
  design review table. Bit-exact Python model and the full RTL, frozen.
- Self-checking top-level testbench, unit testbenches, coverage and mutants
  in CI. Every bench run passes on the synthesized and the final netlists
  (sign-off gatesim), and the final netlist is equivalent to the synthesized
  one and to the RTL (sign-off equiv and rtl).
- Floorplan, pad ring, macro rows, power grid, scan (four chains, shifted
  through on the final netlist), the rebuilt clock tree with the macros on
  an early branch, routing, decap before routing, the post-route ECO on
  sign-off's extraction with its clock sessions (`flow/eco.sh`), GDS with
  the kit's seal ring and fill.
- Timing in every mode at every corner (sign-off slack), every pin within
  its slew, capacitance and fanout limits (sign-off electrical; the output
  pads held to their tables at the board load), every register clock pin
  within 150 ps at the typical corner (sign-off clocks) and every clock
  network pin too (`scripts/clock_report.sh`).
- Metal density in every 800 um window (`runs/window_density.rst`).

Open:
- Sign-off's routing check counts the signal pads' bond connections on
  TopMetal2. That row is a tool item, tried again on this release and still
  failing on the same 51 pad connections; `scripts/top_layer.py` stands in
  and finds no routed signal wire on TopMetal2.
- The kit's extra DRC rules were not run on the GDS of release 1.2. A run
  takes over two hours on this die and 10 GB on its slowest rule set, and
  it can't run beside sign-off without running the machine out of memory.
  The last run of them was on the GDS of run `closure_pass_2`
  (`runs/extra_rules.rst`).
- The register skew of clk_core at the slow corner is 1.218 ns, against
  0.929 ns on release 1.1, with the same tree scripts on the new netlist.
  It is within the 2 ns that the rx FIFO's storage-to-head bound keeps for
  skew, and sign-off's timing holds it.
- The mean clk_core insertion at the slow corner is 3.360 ns, over the aim
  of 3 ns, because the register tree is held behind the macro branch for the
  macros' lead (`runs/clock_tree_rebuild.rst`).

With one level there is no partition, so there is no separate flat-timing
script: sign-off's own timing is the flat timing.

Own sign-off scripts
--------------------

`make signoff-own` runs them (`scripts/own_checks.sh`); each fails on its own
bad input, as `doc/spec/verification.rst` describes.

| script | what it holds | port_mends |
|---|---|---|
| `scripts/xcheck.sh` | no control output unknown after reset (four-state Icarus) | pass |
| `scripts/scan_shift.sh` | 160 bits through each of the four chains on the final netlist | pass, 3,015 shift cycles |
| `scripts/current_density.py` | straps, vias and pad connections at 1.25x load under 70% of the LEF DC limit | pass, 42.9% |
| `scripts/ir_em.py` | burst power, drop per rail at 1x and 1.25x, IR map, current density by class | pass |
| `scripts/clock_report.sh` | slew at every clock network pin (tree buffers, gates, muxes, register and macro clock pins), insertion, skew, macro lead, per corner | pass; 0 pins over 150 ps at the typical corner, worst 134.9 ps |
| `scripts/apply_latency.tcl` | apply latency pad to pad with the routed pad and tree delays | pass, 161.63 ns |
| `scripts/utilization.tcl` | 53% at the floorplan database, cells added by each stage | pass, 53.15% |
| `scripts/top_layer.py` | no routed signal wire on TopMetal2 | pass |
| `scripts/mbist_power.sh` | sign-off's power of the MBIST run below the burst power (review finding B4) | pass, 127.29 mW against 156.29 mW |

The own clock report counts every pin of the clock network. Sign-off's
clocks check counts only register clock pins, so the tree buffer and macro
clock pins over 150 ps fail the own report alone.

`scripts/stage_slack.tcl` prints the flow's own setup slack per clock group
on a stage's database, for the correlation record.

Use
---

The tools the project needs are on the path of the IHP design machine:
`signoff` (the sign-off command), OpenROAD-flow-scripts with OpenROAD and
Yosys, Verilator, Icarus Verilog, KLayout and Python 3 with numpy and pytest.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, unit tests, the four-state reset check, sign-off's lock, design, bench, coverage and mutants checks, the flow through global placement with its checks, early sign-off on the placed database and the floorplan check |
| `make model` | the model's own tests |
| `make bench` | the top-level testbench outside sign-off (`tests/bench.sh`) |
| `make unit` | every unit testbench |
| `make flow-place` | synthesis, floorplan, power grid, scan, placement (`flow-synth` to `flow-final` for single stages; `flow-base-final` ends with the routed chip before the ECO, `flow-final` with the ECO's chip, its seal ring and fill) |
| `make flow-eco` | the flow up to the post-route ECO stage, whose results in the flow variant `eco` are the final ones |
| `make signoff` | the whole flow to GDS, `signoff run signoff/palmchat_bf.toml $(SIGNOFF_ARGS)` and the own scripts (`SIGNOFF_ARGS="--record -j 8"` for the recorded run) |
| `make views` | the hand-off views, each loaded once in its tool |
| `make pinout` | the pinout table from the final database, checked against the RTL, the edge rules and the frozen pad order |
| `make netlist-tap`, `make netlist-mbist` | TAP and MBIST on the final netlist with SDF at the slow and fast corners |

Hand-off views, written by `make views` into `build/views/`. On the chip of
run `port_mends` every view was written and loaded once in its tool (`scripts/write_views.sh`, about 5 minutes):

| file | contents |
|---|---|
| `palmchat_bf.gds` | final layout with seal ring and fill |
| `palmchat_bf.lef` | abstract of the die, bond pads as pins |
| `palmchat_bf_CORNER.lib` | timing model in func mode, one session a corner |
| `palmchat_bf.v`, `palmchat_bf.pg.v` | final netlist without and with supply pins |
| `palmchat_bf_CORNER.spef` | sign-off extraction at each corner |
| `palmchat_bf_MODE.sdc` | constraints of func, shift, capture and bist |

`signoff/palmchat_bf_extra_rules.toml` runs the kit's extra DRC rules on
their own, which the main configuration leaves out as sign-off's release does
above 10,000 cells. `build/` holds every result and is not committed. Make it
a link to a cache folder if the checkout is temporary.
