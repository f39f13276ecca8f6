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

<img src="runs/placement.png" width="360" alt="palmchat_bf after detailed placement">

The picture is the chip after detailed placement (run `placed_timing_round1`
in `runs/`): cell density in grey, macros in green, the pad ring in red, drawn
by `flow/placement_map.py`. It is **not signed off**: the flow has run through detailed
placement only, and placed setup timing is several nanoseconds short in the
weight solver. What is closed and what is open is listed below.

Targets
-------

Figures are from the runs named, on commit 03db583 or the run record named.

| target | limit | measured | from |
|---|---|---|---|
| solver cycles per bin (worst bin) | 192 | 178 | bench `workload`, sign-off bench check |
| solver cycles per burst frame | 49,152 | 43,632 | bench `workload` |
| apply latency, west pads to east pads | 200 ns | 144.7 ns at the RTL pads; routed pad and tree delays not yet added | bench `workload` |
| clk_core period, slow corner, every mode | 8.510 ns | placed WNS -5.70 ns, TNS -1,235 ns in func mode, ideal clocks, before timing repair | `runs/placed_timing_round1.rst` |
| static IR drop per rail at 1.25x peak power | 2% (1.6% at 1x) | not measured; hand estimate 1.1% at an assumed 150 mA | `doc/spec/floorplan.rst` |
| current density, 1.25x load | 70% of LEF DC limit | not measured; hand estimate under 20% on the straps | `doc/spec/floorplan.rst` |
| core utilization at RTL freeze | 53% | 53.1% at the floorplan, 55% after placement (RTL not frozen) | `runs/first_integrated.rst`, `runs/placed_timing_round1.rst` |
| macro area | at least 1,768,000 um2 | 1,768,311 um2 (fourteen macros placed) | `doc/spec/floorplan.rst` |
| standard cells | about 32,000 planned, 96,000 allowed | 69,308 logic cells at one solver lane (sign-off size check, before the second solver round) | `runs/synthesis_size.rst` |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 14 of 20 | sign-off mutants check in `make ci` |
| coverage | 90% lines and branches | pass | sign-off coverage check in `make ci` |

Closed and open
---------------

Closed:
- Specification (`doc/spec.rst`), host interface (`doc/interface.rst`),
  integration notes and the design review table with its later changes.
- Bit-exact Python model (`model/`) and the full RTL at full size, every
  unit of the plan, one solver lane.
- Self-checking top-level testbench (nine runs, every east-pad word against
  the model), unit testbenches of every unit, coverage and mutants at their
  bars.
- Constraints by mode, the ORFS flow with the team's own pad ring, macro
  rows, power grid, scan swap and stitching, and placement on the designed
  floorplan with no global-route overflow.

Open (each with its row in `signoff/pending`):
- Placed setup timing: the weight solver's lane and accumulator paths still
  need pipeline stages. The other units meet the unit-level target.
- Clock tree with the macros clocked early, routing, GDS with seal ring and
  fill, and every sign-off check that needs them.
- Own scripts still to write: the scan shift simulation, current density,
  the pad-to-pad latency and the MBIST power estimate.
- RTL freeze has not been declared.

With one level there is no partition, so there is no separate flat-timing
script: sign-off's own timing is the flat timing.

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
| `make flow-place` | synthesis, floorplan, power grid, scan, placement (`flow-synth` to `flow-final` for single stages) |
| `make signoff` | the whole flow to GDS, `signoff run signoff/palmchat_bf.toml` and the own scripts |
| `make views` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) from the final database |

`build/` holds every result and is not committed. Make it a link to a cache
folder if the checkout is temporary.
