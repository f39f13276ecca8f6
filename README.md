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

The picture is the finished GDS of run `antenna_diodes`
(`runs/antenna_diodes.rst`): pad ring with bond pads and seal ring, the
fourteen macros in their rows and the routed core, drawn by
`flow/layout_picture.py` (`make flow-picture`).

Release 1.3 is commit 9777669 (named by its hash; no tag is kept in this
repository), built by run `antenna_diodes`: the whole flow from an empty
build folder on the RTL of release 1.2 (commit c8b5c18), then `make signoff
SIGNOFF_ARGS="--record -j 10"` in a clone of commit 9777669, where
`flow/run.tcl` found every stage current (`runs/antenna_diodes.rst`, How the
build was made). Its verdict is SIGNOFF OPEN: 28 checks passed and the one
open item is routing's tool row (the kit's pad bond connections on
TopMetal2, below). By sign-off's terms the chip is not signed off, since
only SIGNOFF PASS is; nothing but that tool row stands between it and a
pass. Every own script passes (`own checks: 12 passed, 0 failed`), and the
known issues below list what they measure over a limit.

Release 1.3 against release 1.2 (commit f09b033, run `port_mends`): the same
RTL and constraints, laid out again with two faults of the kit's rules
mended that sign-off does not show. The two TopMetal2 core rings lay 3 um
apart, where the kit's rule TM2.bR asks 5 um beside lines wider than 5 um
over a long run; they are now 5 um apart. Three nets into the macros were
over the antenna ratio of 200 when counted on the GDS with the macros' own
metal and gates (up to 272); every macro input and every gate that a macro
output drives now has an antenna diode on its net, within 50 um of it for
all but 155 of the 4,150, and the post-route ECO keeps them. No macro pin
reaches the ratio of 200 on the new GDS. Two own checks count both on the finished GDS
(`scripts/topmetal2_space.sh`, `scripts/antenna_gds.sh`).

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

Figures are from run `antenna_diodes` (release 1.3) unless another run is
named.

| target | limit | measured | from |
|---|---|---|---|
| solver cycles per bin (worst bin) | 192 | 178 | bench `workload`, sign-off bench check |
| solver cycles per burst frame | 49,152 | 44,183 | bench `workload` |
| apply latency, west pads to east pads | 200 ns | 161.62 ns (bench 144.70 ns plus the routed pad and tree delays, slow corner) | `scripts/apply_latency.tcl` |
| clk_core period, slow corner, func and bist | 8.510 ns | setup met, +0.307 ns | sign-off slack |
| hold, every corner, func and bist | 0 ns | met, +0.100 ns (fast), +0.309 ns (slow) | sign-off slack |
| shift and capture, 40 ns tester clock | 0 ns | met at every corner: setup +0.796 ns (shift and capture, slow), hold +0.100 ns (fast); capture recovery and removal met | sign-off slack |
| clock pin slew, typical | 150 ps | every register clock pin within it (sign-off clocks, 38 of 38 items); own report: no clock network pin over 150 ps at the typical corner, worst 132.5 ps at the input of `clock_wire_32` (release 1.0: 37 pins over, worst 467.2 ps) | sign-off clocks; `scripts/clock_report.sh` |
| macros clocked early (slow, fast) | 0.8 ns, 0.35 ns | 1.217 ns, 0.453 ns on the routed chip | `scripts/clock_report.sh` |
| slew, capacitance, fanout | Liberty's limits | every pin met (37 of 37 items), the output pads held to their tables at the board load (10 pF, tap_tdo 9.5 pF) | sign-off electrical |
| burst power | | 156.45 mW over the burst window (136.24 mW core and macros) | sign-off power, `scripts/ir_em.py` |
| static IR drop per rail at 1.25x peak power | 2% (1.6% at 1x) | VDD 1.21% at 1x, 1.52% at 1.25x; VSS 0.83%, 1.03% | sign-off ir, `scripts/ir_em.py` |
| current density, 1.25x load | 70% of the LEF DC limit | worst judged item 41.6% (Metal1 rail), pad connections 17.9% | `scripts/current_density.py` |
| core utilization at RTL freeze | 53% | 52.93% at the floorplan of the frozen RTL, which set the outline; 53.15% at the floorplan of release 1.2's RTL in the same outline, within the check's 3 points; 58.20% on the final database (not judged) | `scripts/utilization.tcl` |
| die area | 10,061,584 um2 | 10,061,584 um2 | sign-off goals |
| standard cells | about 69,000 synthesized logic cells at one solver lane (the specification's plan, corrected from the first estimate of 32,000 after trial synthesis) | 70,445 logic cells, the figure that sign-off's size check counts; its `synth_cells` of 140,862 counts ABC's buffers and ties as well; 81,883 at the floorplan with scan flops, 102,273 placed on the final chip (3,725 of them the macro pin diodes) | sign-off size; `scripts/utilization.tcl` |
| mutants | 26 of 30, 14 of 20 | pass, 86.7% of all and 80.0% of control mutants killed (sign-off mutants, survivors listed in its report) | sign-off mutants |
| coverage | 90% lines and branches | pass | sign-off coverage |
| DRC | no marker | no marker on the main deck (the kit's Pad.fR markers inside its pads noted, not counted); the extra rules were not run on this GDS (last run: GDS of run `closure_pass_2`, no marker of their own); the kit's recommended rule TM2.bR, which sign-off does not show: no marker | sign-off drc; `scripts/topmetal2_space.sh` |
| LVS | clean | clean | sign-off lvs |
| antenna ratio on the GDS, with the macros' metal and gates | 200 (the technology LEF's) | no macro pin at or above it; three standard-cell gate inputs at 201 to 202 (highest cumulative sum), listed under Known issues (a ratio up to 220 stands in the check) | `scripts/antenna_gds.sh` |
| TAP and MBIST on the netlist | pass | TAP passes at the slow and fast corners (252 s, 255 s); MBIST passes at both and finds the injected fault (754 s and 721 s, fault runs 727 s and 701 s, the four side by side) (`runs/netlist_sims.rst`) | `make netlist-tap netlist-mbist` |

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
- The kit's extra DRC rules were not run on the GDS of release 1.3. A run
  takes over two hours on this die and 10 GB on its slowest rule set, and
  it can't run beside sign-off without running the machine out of memory.
  The last run of them was on the GDS of run `closure_pass_2`
  (`runs/extra_rules.rst`).
- The register skew of clk_core at the slow corner is 1.240 ns, against
  0.929 ns on release 1.1 and 1.218 ns on release 1.2, with the same tree
  scripts. It is within the 2 ns that the rx FIFO's storage-to-head bound
  keeps for skew, and sign-off's timing holds it.
- The mean clk_core insertion at the slow corner is 3.355 ns, over the aim
  of 3 ns, because the register tree is held behind the macro branch for the
  macros' lead (`runs/clock_tree_rebuild.rst`).

Known issues
------------

The kit's rules and the project's limits that the sign-off command does not
show, counted by the own scripts on the GDS of release 1.3:

- `palmchat_bf:drc:rule/TM2.bR` (5 um beside a TopMetal2 line wider than
  5 um over a run of more than 50 um): met, no marker
  (`scripts/topmetal2_space.sh`). On release 1.2 the two core rings gave 2.
- Antenna ratio on the GDS, with the macros' own metal and gates and a diode
  or driver counted only from the metal that joins it
  (`scripts/antenna_gds.sh`): no macro pin reaches the technology LEF's
  ratio of 200 (release 1.2: three, up to 272). Three standard-cell gate
  inputs are over it, which check_antennas passes, each read at its highest
  cumulative sum up to TopMetal2: a `sg13g2_mux2_1`
  (`_196342_`, at (1334.7, 859.8) um) at 202 on Metal3, and two
  `sg13g2_and2_1` at 201, `_193892_` at (592.5, 602.8) um on Metal4 and
  `_196485_` at (1176.2, 2549.7) um on Metal5. The check lets a ratio up to
  220 stand, so it passes, and these three stay listed as misses of the
  limit of 200.
- 155 of the 4,150 macro pins and gates on macro output nets have their
  nearest diode more than 50 um away (135 um at most), where the last ECO
  routing session left out a diode that would have taken its net over the
  kit's fanout limit of 8. Every such net has a diode, and none of these
  pins is among the antenna figures above.

With one level there is no partition, so there is no separate flat-timing
script: sign-off's own timing is the flat timing.

Own sign-off scripts
--------------------

`make signoff-own` runs them (`scripts/own_checks.sh`); each fails on its own
bad input, as `doc/spec/verification.rst` describes.

| script | what it holds | antenna_diodes |
|---|---|---|
| `scripts/xcheck.sh` | no control output unknown after reset (four-state Icarus) | pass |
| `scripts/scan_shift.sh` | 160 bits through each of the four chains on the final netlist | pass, 3,045 shift cycles |
| `scripts/current_density.py` | straps, vias and pad connections at 1.25x load under 70% of the LEF DC limit | pass, 41.6% |
| `scripts/ir_em.py` | burst power, drop per rail at 1x and 1.25x, IR map, current density by class | pass |
| `scripts/clock_report.sh` | slew at every clock network pin (tree buffers, gates, muxes, register and macro clock pins), insertion, skew, macro lead, per corner | pass; 0 pins over 150 ps at the typical corner, worst 132.5 ps |
| `scripts/apply_latency.tcl` | apply latency pad to pad with the routed pad and tree delays | pass, 161.62 ns |
| `scripts/utilization.tcl` | 53% at the floorplan database, cells added by each stage | pass, 53.15% |
| `scripts/top_layer.py` | no routed signal wire on TopMetal2 | pass |
| `scripts/mbist_power.sh` | sign-off's power of the MBIST run below the burst power (review finding B4) | pass, 127.59 mW against 156.45 mW |
| `scripts/topmetal2_space.sh` | the kit's recommended rule TM2.bR on the finished GDS | pass, no marker |
| `scripts/antenna_gds.sh` | antenna ratios on the finished GDS with the macros' metal and gates, a diode or driver counted from the metal that joins it | pass; 3 gate inputs at 201 to 202 stand (Known issues) |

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
run `antenna_diodes` every view was written and loaded once in its tool (`scripts/write_views.sh`, about 3 minutes):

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
