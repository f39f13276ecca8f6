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

The picture is the finished GDS of run `closure_pass`
(`runs/closure_pass.rst`): pad ring with bond pads and seal ring, the
fourteen macros in their rows and the routed core, drawn by
`flow/layout_picture.py` (`make flow-picture`).

The chip is **not signed off**. Run `closure_pass` built it from the frozen
RTL with the flow of commit 1b212b0, and one whole `signoff run --record` on
it reported every check (`runs/signoff.csv`, verdict SIGNOFF FAIL, with electrical outside the pending list).
What failed is listed below and in `signoff/pending`.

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

Figures are from run `closure_pass` (chip of commit 1b212b0) unless another
run is named.

| target | limit | measured | from |
|---|---|---|---|
| solver cycles per bin (worst bin) | 192 | 178 | bench `workload`, sign-off bench check |
| solver cycles per burst frame | 49,152 | 44,183 | bench `workload` |
| apply latency, west pads to east pads | 200 ns | 166.03 ns (bench 144.70 ns plus 12.30 ns west and 9.03 ns east, routed, slow corner) | `scripts/apply_latency.tcl` |
| clk_core period, slow corner, func and bist | 8.510 ns | setup WNS -0.974 ns, TNS -49.6 ns, 126 endpoints (125 rx port paths over-padded for hold, one core path at -0.10 ns) | sign-off slack |
| hold, every corner, func and bist | 0 ns | met | sign-off slack |
| shift | 40 ns | met at every corner | sign-off slack |
| capture | 40 ns | rst_n recovery -3.53 ns into the TAP's synchronizer, removal -1.83 ns at the reset synchronizers, hold -0.98 ns at one rx register | sign-off slack |
| clock pin slew, typical | 150 ps | 178 ps on 19 TAP register clock pins | sign-off clocks; `scripts/clock_report.sh` for the whole tree |
| macros clocked early (slow, fast) | 0.8 ns, 0.35 ns | 1.057 ns, 0.413 ns on the routed chip | `scripts/clock_report.sh` |
| slew, capacitance, fanout | Liberty's limits | 11 pins over slew at the slow corner (2.645 ns against 2.507 ns); tap_tdo pad at 10.25 pF | sign-off electrical |
| burst power | | 158.71 mW over the burst window (138.47 mW core and macros) | sign-off power, `scripts/ir_em.py` |
| static IR drop per rail at 1.25x peak power | 2% (1.6% at 1x) | VDD 1.25% at 1x, 1.56% at 1.25x; VSS 0.85%, 1.07% | sign-off ir, `scripts/ir_em.py` |
| current density, 1.25x load | 70% of the LEF DC limit | worst judged item 45.4% (Metal1 rail), pad connections 18.2% | `scripts/current_density.py` |
| core utilization at RTL freeze | 53% | 52.93% at the floorplan; 58.40% on the final database (not judged) | `scripts/utilization.tcl` |
| die area | 10,061,584 um2 | 10,061,584 um2 | sign-off goals |
| standard cells | about 32,000 planned | 81,399 at the floorplan, 100,070 routed without decap and fill | `scripts/utilization.tcl` |
| mutants | 26 of 30, 14 of 20 | pass (sign-off mutants, survivors listed in its report) | sign-off mutants |
| coverage | 90% lines and branches | 98.8% lines, 95.2% branches | sign-off coverage |
| DRC | no marker | density of 32 windows of 800 um (Metal2 14, Metal3 12, Metal4 6); all else clean, no M1.b beside the decap cells; the kit's extra rules not run | sign-off drc |
| LVS | clean | clean | sign-off lvs |
| TAP and MBIST on the netlist | pass | pass at the slow and fast corners, fault found | `make netlist-tap netlist-mbist` (`runs/netlist_sims.rst`) |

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
- The flow's wire parasitics are fitted to sign-off's extraction, and the core
  logic now reads +0.11 ns at global route against -0.10 ns extracted
  (`runs/closure_pass.rst`, Correlation).
- TAP and MBIST pass on the routed netlist with SDF at the slow and fast
  corners, and MBIST reports an injected memory fault.

Open (each with its row in `signoff/pending`, diagnosed in
`runs/closure_pass.rst`):
- Setup at the slow corner in func and bist, -0.974 ns on 126 endpoints: the
  flow's hold repair, with both corners loaded, padded the rx inputs for the
  scan capture clock far past their need. The fix is a single-corner hold
  repair of the test-mode paths. The post-route ECO stage (`make flow-eco`)
  took them back in its own timing but has not yet run end to end.
- Capture: rst_n recovery into the TAP's reset synchronizer (-3.53 ns). The
  tester's 10 ns input budget and the 8.5 ns bound on crossings cannot both
  hold on this path. rst_n removal at the reset synchronizers (-1.83 ns) and
  hold at one rx register (-0.98 ns) need delay cells that the flow's hold
  repair does not place.
- Clock pin slew of 178 ps on 19 TAP registers; the own clock report also
  finds 104 tree pins over 150 ps at the typical corner.
- Slew on 11 pins at the slow corner, and the tap_tdo pad just past its
  tables at the 10 pF board load.
- Density of 32 windows of 800 um on Metal2 to Metal4. The fill script fills
  only layers that miss their global density.
- The kit's extra DRC rules were not run on this GDS (their own run was
  stopped).
- Sign-off's routing check counts the signal pads' bond connections on
  TopMetal2. That row is a tool item; `scripts/top_layer.py` stands in and
  finds no routed signal wire on TopMetal2.

With one level there is no partition, so there is no separate flat-timing
script: sign-off's own timing is the flat timing.

Own sign-off scripts
--------------------

`make signoff-own` runs them (`scripts/own_checks.sh`); each fails on its own
bad input, as `doc/spec/verification.rst` describes.

| script | what it holds | closure_pass |
|---|---|---|
| `scripts/xcheck.sh` | no control output unknown after reset (four-state Icarus) | pass in CI |
| `scripts/scan_shift.sh` | 160 bits through each of the four chains on the final netlist | pass |
| `scripts/current_density.py` | straps, vias and pad connections at 1.25x load under 70% of the LEF DC limit | pass, 45.4% |
| `scripts/ir_em.py` | burst power, drop per rail at 1x and 1.25x, IR map, current density by class | pass |
| `scripts/clock_report.sh` | slew at every clock tree pin, insertion, skew, macro lead, per corner | fail, 423.6 ps |
| `scripts/apply_latency.tcl` | apply latency pad to pad with the routed pad and tree delays | pass, 166.03 ns |
| `scripts/utilization.tcl` | 53% at the floorplan database, cells added by each stage | pass, 52.93% |
| `scripts/top_layer.py` | no routed signal wire on TopMetal2 | pass |
| `scripts/mbist_power.sh` | sign-off's power of the MBIST run below the burst power (review finding B4) | pass, 127.22 mW against 158.71 mW |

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
| `make flow-place` | synthesis, floorplan, power grid, scan, placement (`flow-synth` to `flow-final` for single stages; `flow-final` ends with the seal ring and fill) |
| `make flow-eco` | the post-route ECO stage on the final database, into the flow variant `eco` |
| `make signoff` | the whole flow to GDS, `signoff run signoff/palmchat_bf.toml` and the own scripts |
| `make views` | the hand-off views, each loaded once in its tool |
| `make pinout` | the pinout table from the final database, checked against the RTL, the edge rules and the frozen pad order |
| `make netlist-tap`, `make netlist-mbist` | TAP and MBIST on the final netlist with SDF at the slow and fast corners |

Hand-off views, written by `make views` into `build/views/`. On the closure chip
every view was written and loaded once in its tool (`scripts/write_views.sh`):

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
