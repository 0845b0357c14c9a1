# kamacite-ssw

kamacite-ssw is the self-servo-write engine of a disk drive's servo companion chip. While the writer lays
down the final servo wedges, the drive's two readers cross a magnetically printed reference pattern. The
block demodulates both readers' samples, measures each wedge's radial position and timing against the
printed sync marks, identifies the runout of the printed pattern once per revolution, and drives the write
clock and the write gate so that the final wedges are written on true circles at even spacing. It is one
flat block, `kamacite_ssw`, in the IHP SG13G2 PDK, with a 133 MHz sample clock, a write clock of up to
125 MHz and twelve single-port SRAM macros.

![Routed layout of run signoff-0](runs/routed.png)

The specification is `doc/plan.rst` (units, pipeline, memories, floorplan and clocking) and
`doc/interface.rst` (ports, packets, registers and result words). `doc/design_review.rst` lists the review
findings and the run that covers each. `runs/` holds the record of every run that decided something.

## Targets and results

Figures name the run in `runs/index.rst` that gave them. Timing is at the slow corner with 5% derates and
the specification's uncertainties. `signoff-0` is the first full sign-off run of a routed block; its
database came from scripts between commits `e4e032a` and `a2e41d5` (`runs/signoff_0.rst` lists the
differences), so it shows every class of miss but is not a rebuild of the committed flow.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Cells (`logic_cells`, planned 31,000) | at most 93,000 (1.5 x 62,000) | 57,601 at `LANES` = 2 | `place-3` | met |
| Starting utilization | 53% | 52.94% | `place-3` | met |
| Core outline | 1.4:1 wide | 2,177.76 x 1,557.36 um, 1.398:1; die 3.477 mm2 | `place-3` | met |
| Pin-to-result latency | at most 24 cycles | 23 cycles | `bench-3` | met |
| Wedge throughput, sustained write pass | 100% | 100% | `bench-3` | met |
| Runout residual, revolutions 6 to 8 | at most 2.0% of track pitch | 0.391% | `bench-3` | met |
| Line and branch coverage | 90% each | 97.9% and 96.4% | `cov-1` | met |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 23 of 30 / 15 of 20 | `mut-2` | open |
| Global-route overflow | none | 871 | `grt-4` | open |
| Router violations | none | 0 | `signoff-0` | met |
| Setup and hold after routing, both modes, every corner | no violation | setup -4.09 ns (func, BIST compare); shift setup and hold misses | `signoff-0` | open |
| Insertion delay, sample / write clock | 3.0 / 2.7 ns | 3.085 / 1.251 ns | `signoff-0` | open |
| Skew per domain, SRAM clock pins included | 0.6 ns | 1.056 / 0.171 ns | `signoff-0` | open |
| Static IR drop at the workload's power (124 mW) | 1.6% per rail | 0.65% VDD, 1.37% VSS | `signoff-0` | met |
| Grid EM at 1.25 times peak power | 0.42 of the LEF DC limit | Metal1 rails beside the taps at up to 338% of it, before the tap bars | `signoff-0` | open |
| Clock-trunk current | same limit | at most 17.4% of it; six short pieces at default width | `signoff-0` | open |
| Routing layers | signals Metal2 to Metal5, supply to TopMetal1 | as planned | `grt-4` | met |
| LVS | clean | clean | `signoff-0` | met |
| DRC | clean | clean (density not checked) | `signoff-0` | met |

The block is not signed off: `signoff-0` ends in `SIGNOFF FAIL`, and every class of miss stands in
`signoff/pending` with its cause.

## Tools

The flow needs the installed EDA tools and the IHP SG13G2 PDK in `$PDK_ROOT`:

- Yosys with the built-in `read_slang` front end, OpenROAD and OpenSTA, for synthesis and the physical flow;
- Verilator 5 for the testbench and Icarus Verilog for the four-state reset simulation;
- Python 3 for the reference models in `model/`;
- `signoff`, the machine's sign-off command, which judges the testbench, constraints, timing, layout and
  decks against the specification's limits in `signoff/kamacite_ssw.limits.toml`. Only its `SIGNOFF PASS`
  verdict signs the block off.

## Running

The test command that continuous integration runs is

    .ci/run

It runs `signoff run signoff/kamacite_ssw.toml --only lock,design,bench`, `--only coverage` and
`--only mutants` on the sources beside the flow through global placement (`make place`), then `signoff run --early` on the placed
database, the floorplan and scan check (`make check-floorplan`) and the SRAM-pin check
(`make check-sram-pins`). It prints `N passed, N failed` and fails on any failed step. It takes about 25
minutes on a machine with 15 cores, most of it in the mutant runs.

The flow stages run from the repository root and write to `build/kamacite_ssw/`:

    make synth          # Yosys, 1_synth.v and the cell count
    make floorplan      # outline, macros, pins, scan flops and chains, 2_floorplan.odb
    make pdn            # power grid, 3_pdn.odb
    make place          # placement and timing repair, 4_place.odb
    make cts            # scripted sample-clock trunk, clock trees, repair, 5_cts.odb
    make global-route   # SRAM antenna diodes, global route, repair, a second global route, 6_grt.odb
    make route          # detailed route and antenna repair, 7_route.odb
    make final          # fill, final.odb, the final netlist and final.gds
    make signoff        # everything above, then signoff run and every own check below

Each stage runs again only when the content of its inputs or settings changes. The thread count is fixed
(`THREADS` and `ROUTE_THREADS` in `flow/config.mk`), so a run repeats exactly.

The project's own checks cover what `signoff` does not:

    make check-floorplan    # utilization, outline, macro edges and orientation, pins by edge, chains, layers
    make check-sram-pins    # every SRAM input comes from a flop with no asynchronous reset
    make check-scan         # a flush and a pattern through each of the nine scan chains of the netlist
    make check-bist         # memory BIST on the netlist, and its failure with a stuck-bit SRAM model
    make check-xstate       # no output unknown after either reset, in Icarus
    make check-clock-tree   # insertion delay and skew by domain, SRAM clock pins included
    make check-power-grid   # IR at 1.25 times peak, EM of every grid segment and via, five taps a rail
    make check-clock-trunk-current  # each piece of the sample-clock trunk, its rule, width and current
    make test-power-grid    # the two grid scripts on small good and bad cases in tests/cases
    make unit-count         # cells by unit, with the hierarchy kept

`make signoff` writes signoff's folder to `build/kamacite_ssw/signoff` (`SIGNOFF_OUT`), passes it and its
slow-corner SPEF to the grid, trunk and clock-tree checks, and fails unless the verdict is `SIGNOFF PASS`
and every own check passes.

Each prints its progress, ends with one summary line and fails when it cannot run. `doc/verification.rst`
says how each was seen to fail on a bad input.

## RTL freeze

The RTL is frozen from commit `a2e41d5`. The 53% outline of its 57,601 logic cells gives a core of
2,177.76 x 1,557.36 um in a die of 2,200.44 x 1,580.04 um (3.477 mm2). An RTL change after the freeze needs
a reason from a report, a review or a failing test, named in its commit.

## Open items

Every miss stands in `signoff/pending`, one row each with its figure and cause, those of the project's own
scripts under keys without a colon. The main ones, from `signoff-0` and `grt-4`:

- Global routing of the committed flow still overflows by 871, over the TM quad's inner row, and its
  detailed route levels off at about 550 violations, so the routed database of `signoff-0` comes from the
  earlier `grt-2` routes. The next floorplan step is a wider TM channel or a third access slot.
- Setup misses in `func` at up to -4.09 ns, led by the BIST compare from the free BIST registers to the
  miss bits, and slew and capacitance misses on the SRAM nets. Repair runs only before the second global
  route, and no ECO stage on the routed database exists yet.
- The sample clock's gated lane trees arrive up to 0.35 ns after the free registers of the same branch,
  which with the trunk's branch order gives 1.06 ns of skew against 0.6.
- The reset synchronizers' port flop does not form a pure synchronizer chain for the crossing check.
- The RTL check cannot match 1,751 registers of the final netlist to the RTL; synthesis is to keep the
  flop names.
- Mutants: 23 of 30 caught against 26.

Known weaknesses, not yet addressed:

- Memory BIST runs in both domains at once, so two macros are under test together (one a domain), not one.
- `burst_demod` takes field B before field A when the lanes of both finish in the same cycle, which marks
  both readers unusable for that wedge. It can happen only with `LANES` of 4 or more.
- The restructured CORDIC in `burst_demod` was compared with the previous one over 1.6 million random
  cycles, not proved equivalent: the proof did not finish.
- Seven drawn and five control mutants survive the testbench (`signoff/pending`). Five of them are judged
  unable to change any output by reading the RTL, not by a finished proof, and mutant 17 needs a run on
  `scan_clk`, which `design.json` gives no period.
- The grid's Metal1 rails were over their EM limit in an estimate before the Metal5 tap bars were added
  (run `grid-est`); the bars have not yet been judged on a routed block.
- CI takes about 25 minutes against the 20 aimed at, most of it in the mutant runs.
