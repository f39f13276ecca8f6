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

The picture is the finished GDS of run `freeze_pass` (`runs/freeze_pass.rst`):
pad ring with bond pads and seal ring, the fourteen macros in their rows and
the routed core, drawn by `flow/layout_picture.py` (`make flow-picture`).

The chip is **not signed off**. It has been taken from the frozen RTL to a
routed GDS with seal ring and fill, and `signoff run` has run on it in all
four modes at the three corners. Every check reported except electrical,
grid, parasitics, goals and record, which were still waiting behind the
kit's extra DRC rules when this was written. What failed is listed below and
in `signoff/pending`.

RTL freeze
----------

The RTL is frozen at commit b322044, the second timing round of the solver
and the reciprocal unit. The outline was derived from that RTL for 53%
utilization at the floorplan (`doc/spec/floorplan.rst`, Outline): core
2,426.40 x 2,426.76 um, die 3,172 x 3,172 um. Later RTL changes need a reason
from a report, a review or a failing test, recorded in `runs/`.

Targets
-------

Figures are from run `freeze_pass` on the frozen RTL unless another run is
named.

| target | limit | measured | from |
|---|---|---|---|
| solver cycles per bin (worst bin) | 192 | 178 | bench `workload`, sign-off bench check |
| solver cycles per burst frame | 49,152 | 44,183 | bench `workload` |
| apply latency, west pads to east pads | 200 ns | 157.72 ns (bench 144.70 ns plus 4.07 ns west and 8.96 ns east, routed, slow corner) | `scripts/apply_latency.tcl` |
| clk_core period, slow corner, func and bist | 8.510 ns | setup WNS -1.58 ns, TNS -276.5 ns, 560 endpoints | sign-off slack |
| hold, every corner, func and bist | 0 ns | WNS -0.21 ns, 16 endpoints at the fast corner | sign-off slack |
| shift and capture | 40 ns | rst_n recovery -3.25 ns and removal -2.00 ns, rx input hold -2.72 ns | sign-off slack |
| static IR drop per rail at 1.25x peak power | 2% (1.6% at 1x) | pass | sign-off ir |
| current density, 1.25x load | 70% of the LEF DC limit | worst judged item 37.1% (VSS Metal1 rail), pad connections at most 17.9% | `scripts/current_density.py` |
| core utilization at RTL freeze | 53% | 52.93% at the floorplan, 57.64% on the final database | floorplan database, `scripts/utilization.tcl` |
| macros clocked early (slow, fast) | 0.8 ns, 0.35 ns | 1.34 ns, 0.56 ns | `flow/clock_tree.tcl` at the tree stage |
| standard cells | about 32,000 planned | 81,399 at the floorplan, 97,669 routed | floorplan and final databases |
| mutants | 26 of 30, 14 of 20 | 26 of 30, 16 of 20 | sign-off mutants, in `make ci` |
| coverage | 90% lines and branches | 98.8% lines, 95.2% branches | sign-off coverage, in `make ci` |
| DRC, LVS | no marker, clean | LVS clean; DRC misses density (GatPoly, Metal1, Metal2) | sign-off lvs and drc |

Closed and open
---------------

Closed:
- Specification, host interface, integration notes and the design review
  table. Bit-exact Python model and the full RTL, frozen.
- Self-checking top-level testbench (nine runs), unit testbenches, coverage
  and mutants in CI. Every bench run passes on the synthesized and the final
  netlists (sign-off gatesim), and the final netlist is equivalent to the
  synthesized one and to the RTL (sign-off equiv and rtl).
- Floorplan, pad ring, macro rows, power grid, scan (four chains, shifted
  through on the final netlist), clock tree with the macros on an early
  branch, routing with no DRC violation in the router and no antenna, GDS
  with the kit's seal ring and fill. LVS, IR drop, crossings, structure,
  placement, macros, antenna and power pass in sign-off.

Open (each with its row in `signoff/pending`, diagnosed in
`runs/freeze_pass.rst`):
- Setup at the slow corner in func and bist: weak cells on long routed nets.
  A scripted post-route repair on the routed database is next.
- Shift and capture: rst_n removal and recovery, and hold of the rx inputs
  behind the test clock mux.
- Clock pin slew on the 32 sinks of one solver clock gate.
- Density: GatPoly needs decap cells before detailed routing; Metal1 and
  Metal2 are met by the changed fill script, which has not been through
  sign-off yet.
- Utilization on the final database is 57.64%, above 53% and its 3-point
  margin.
- Sign-off's routing check counts the signal pads' bond connections on
  TopMetal2. That row is a tool item; `scripts/top_layer.py` stands in and
  finds no routed signal wire on TopMetal2.

With one level there is no partition, so there is no separate flat-timing
script: sign-off's own timing is the flat timing.

Own sign-off scripts
--------------------

`make signoff-own` runs them (`scripts/own_checks.sh`); each fails on its own
bad input, as `doc/spec/verification.rst` describes.

| script | what it holds |
|---|---|
| `scripts/xcheck.sh` | no control output unknown after reset (four-state Icarus) |
| `scripts/scan_shift.sh` | 160 bits through each of the four chains on the final netlist |
| `scripts/current_density.py` | straps, vias and pad connections at 1.25x load under 70% of the LEF DC limit |
| `scripts/apply_latency.tcl` | apply latency pad to pad with the routed pad and tree delays |
| `scripts/utilization.tcl` | core utilization of the final database |
| `scripts/top_layer.py` | no routed signal wire on TopMetal2 |
| `scripts/mbist_power.sh` | sign-off's power of the MBIST run below the burst power (review finding B4) |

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
| `make signoff` | the whole flow to GDS, `signoff run signoff/palmchat_bf.toml` and the own scripts |
| `make views` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) from the final database |

`build/` holds every result and is not committed. Make it a link to a cache
folder if the checkout is temporary.
