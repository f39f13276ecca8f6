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

The picture is the finished GDS of run `closure_pass_2`
(`runs/closure_pass_2.rst`): pad ring with bond pads and seal ring, the
fourteen macros in their rows and the routed core, drawn by
`flow/layout_picture.py` (`make flow-picture`).

The chip is **not signed off**. Run `closure_pass_2` built it with
`make signoff` in a clean checkout of commit 57f661e with an empty `build/`
(4 h 10 min): the flow from the frozen RTL, one whole
`signoff run signoff/palmchat_bf.toml --record -j 8` (`runs/signoff.csv`) and
the own scripts. The verdict was SIGNOFF FAIL: clocks failed only because its
pending row had nothing left to hold (the row is now removed), and slack,
electrical, drc and routing were open. Functional and bist timing pass at
every corner; what fails is in the test modes, a few electrical pins, window
density and the tool row, listed below and in `signoff/pending`. No release
is named, since the chip is not signed off.

RTL freeze
----------

The RTL is frozen at commit b322044, the second timing round of the solver
and the reciprocal unit. The outline was derived from that RTL for 53%
utilization at the floorplan (`doc/spec/floorplan.rst`, Outline): core
2,426.40 x 2,426.76 um, die 3,172 x 3,172 um (10,061,584 um2, a locked goal).
Later RTL changes need a reason from a report, a review or a failing test,
recorded in `runs/`.

Targets
-------

Figures are from run `closure_pass_2` (chip of commit 57f661e) unless another
run is named.

| target | limit | measured | from |
|---|---|---|---|
| solver cycles per bin (worst bin) | 192 | 178 | bench `workload`, sign-off bench check |
| solver cycles per burst frame | 49,152 | 44,183 | bench `workload` |
| apply latency, west pads to east pads | 200 ns | 163.60 ns (bench 144.70 ns plus 9.66 ns west and 9.23 ns east, routed, slow corner) | `scripts/apply_latency.tcl` |
| clk_core period, slow corner, func and bist | 8.510 ns | setup met, +0.022 ns | sign-off slack |
| hold, every corner, func and bist | 0 ns | met, +0.059 ns (fast) | sign-off slack |
| shift and capture | 40 ns | hold -0.233 ns (slow) on 25 to 36 endpoints; tx_clk output -0.114 ns (slow); capture rst_n recovery -3.58 ns at the TAP's synchronizer, removal -0.038 ns (fast) | sign-off slack |
| clock pin slew, typical | 150 ps | met in sign-off; the own report finds 5 register or macro clock pins up to 200.6 ps and 41 tree pins over 150 ps | sign-off clocks; `scripts/clock_report.sh` |
| macros clocked early (slow, fast) | 0.8 ns, 0.35 ns | 1.320 ns, 0.451 ns on the routed chip | `scripts/clock_report.sh` |
| slew, capacitance, fanout | Liberty's limits | 8 pins over slew at the slow corner (3.054 ns against 2.507 ns); one SRAM output at 70.25 fF against 64 fF; tap_tdo pad at 10.25 pF | sign-off electrical |
| burst power | | 160.08 mW over the burst window (139.86 mW core and macros) | sign-off power, `scripts/ir_em.py` |
| static IR drop per rail at 1.25x peak power | 2% (1.6% at 1x) | VDD 1.25% at 1x, 1.57% at 1.25x; VSS 0.85%, 1.06% | sign-off ir, `scripts/ir_em.py` |
| current density, 1.25x load | 70% of the LEF DC limit | worst judged item 39.7% (Metal1 rail), pad connections 18.4% | `scripts/current_density.py` |
| core utilization at RTL freeze | 53% | 52.93% at the floorplan; 58.16% on the final database (not judged) | `scripts/utilization.tcl` |
| die area | 10,061,584 um2 | 10,061,584 um2 | sign-off goals |
| standard cells | about 69,000 synthesized logic cells at one solver lane (the specification's plan, corrected from the first estimate of 32,000 after trial synthesis) | 69,999 logic cells, the figure that sign-off's size check counts; its `synth_cells` of 139,989 counts ABC's buffers and ties as well; 81,399 at the floorplan with scan flops, 99,122 routed without decap and fill (`closure_pass_2`) | sign-off size; `scripts/utilization.tcl` |
| mutants | 26 of 30, 14 of 20 | pass (sign-off mutants, survivors listed in its report) | sign-off mutants |
| coverage | 90% lines and branches | pass | sign-off coverage |
| DRC | no marker | density of 31 windows of 800 um (Metal2 14, Metal3 12, Metal4 5) over the middle macro rows; all else clean; the kit's extra rules not run | sign-off drc |
| LVS | clean | clean | sign-off lvs |
| TAP and MBIST on the netlist | pass | pass at the slow and fast corners, fault found | `make netlist-tap netlist-mbist` (`runs/closure_pass_2.rst`) |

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
  through on the final netlist), clock tree with the macros on an early
  branch, routing with no violation in the router and no antenna, decap
  before routing, GDS with the kit's seal ring and fill. LVS, IR drop, grid,
  crossings, structure, placement, macros, antenna, power and the goals pass
  in sign-off.
- Functional and bist timing at every corner: setup +0.022 ns at the slow
  corner, hold met, after the hold into the clock-mux domains moved to
  one-corner sessions (`flow/test_hold.tcl`). Clock pin slew passes in
  sign-off. The flow's wire parasitics are fitted to sign-off's extraction;
  the per-stage gap is in `runs/closure_pass_2.rst`, Correlation.
- TAP and MBIST pass on the routed netlist with SDF at the slow and fast
  corners, and MBIST reports an injected memory fault.

Open (each with its row in `signoff/pending`, diagnosed in
`runs/closure_pass_2.rst`):
- Shift and capture hold, -0.233 ns at the slow corner, from `clk_core`
  registers into the rx domain and from the rx inputs. The flow's `test_hold`
  stage repairs func and capture hold one corner at a time, but has no shift
  session and left only 0.1 ns before routing.
- The `tx_clk` output in shift and capture, -0.114 ns at the slow corner.
- Capture rst_n recovery into the TAP's reset synchronizer (-3.58 ns): the
  tester's 10 ns input budget and the 8.5 ns bound on crossings cannot both
  hold on this path. Removal at `rx_reset_sync`, -0.038 ns (fast).
- Slew on 8 pins at the slow corner, one SRAM output pin at 70 fF against
  64 fF, and the tap_tdo pad just past its tables at the 10 pF board load.
- Density of 31 windows of 800 um on Metal2 to Metal4 over the middle macro
  rows: the deck reads the SRAMs as black boxes, and the fill keeps off them.
- The own clock report: 5 register or macro clock pins up to 200.6 ps at the
  typical corner (the macro branch), 41 tree pins over 150 ps.
- The kit's extra DRC rules were not run on this GDS, and the post-route ECO
  stage (`make flow-eco`) has not run end to end.
- Sign-off's routing check counts the signal pads' bond connections on
  TopMetal2. That row is a tool item; `scripts/top_layer.py` stands in and
  finds no routed signal wire on TopMetal2.

With one level there is no partition, so there is no separate flat-timing
script: sign-off's own timing is the flat timing.

Own sign-off scripts
--------------------

`make signoff-own` runs them (`scripts/own_checks.sh`); each fails on its own
bad input, as `doc/spec/verification.rst` describes.

| script | what it holds | closure_pass_2 |
|---|---|---|
| `scripts/xcheck.sh` | no control output unknown after reset (four-state Icarus) | pass |
| `scripts/scan_shift.sh` | 160 bits through each of the four chains on the final netlist | pass |
| `scripts/current_density.py` | straps, vias and pad connections at 1.25x load under 70% of the LEF DC limit | pass, 39.7% |
| `scripts/ir_em.py` | burst power, drop per rail at 1x and 1.25x, IR map, current density by class | pass |
| `scripts/clock_report.sh` | slew at every clock tree pin, insertion, skew, macro lead, per corner | fail, 422.3 ps at the typical corner |
| `scripts/apply_latency.tcl` | apply latency pad to pad with the routed pad and tree delays | pass, 163.60 ns |
| `scripts/utilization.tcl` | 53% at the floorplan database, cells added by each stage | pass, 52.93% |
| `scripts/top_layer.py` | no routed signal wire on TopMetal2 | pass |
| `scripts/mbist_power.sh` | sign-off's power of the MBIST run below the burst power (review finding B4) | pass, 128.58 mW against 160.08 mW |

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
run `closure_pass_2` every view was written and loaded once in its tool (`scripts/write_views.sh`):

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
