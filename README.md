# MENTON-VC

MENTON-VC is one quadrant of the vault controller on the logic die of a stacked DRAM. It takes read and write
requests from the link layer on a 256-bit FLIT bus, spreads them over eight vault partitions (`mvc_vault`,
hardened once and placed eight times), and returns responses as 128-bit FLITs, up to two per link clock cycle.
Each vault drives the TSV PHY of its DRAM vault through a DFI-style port with SEC-DED on both paths. The top
(`mvc_quadrant`) holds the distributor, the write pool, the response packer and 28 two-clock SRAMs. Three
asynchronous clocks (CLK_V 800 MHz, CLK_Q 1 GHz, CLK_R 100 MHz) and full scan. The kit is ASAP7, the flow is
the project's own Tcl on Yosys and OpenROAD.

<img src="runs/vault_route.png" width="150" alt="routed vault, cells coloured by unit">

The routed vault (run vault-route-7): the write path at the south-west beside the pool pins, the read path at
the south beside the DFI read pins, the formatter and read buffer over the south and east, the request queue
in the middle and the scheduler and ring node at the north.

<img src="runs/quadrant_route.png" width="600" alt="routed quadrant (quadrant-route-18): eight vaults in a row, the SRAM band with the pool at its centre, the packer and distributor below">

The routed quadrant (run quadrant-route-18): the eight vaults in a row at the north edge, each column's header
and staging SRAMs below its vault with the write pool's four SRAMs between columns 3 and 4, the packer (blue)
below them above the link pins, the distributor (orange) west of it and the link port (green) at the south edge.

**Status: RTL freeze at 6426790; the vault's RTL changed after it at 0dd1f13 to mend three faults that
simulation found. `signoff` passes at both levels on the repaired vault; the design is not yet signed off,
because the project's own clock, flat-timing, port-spread and SRAM clock lead reports fail on the quadrant.**
The faults were a vault stopped in mid-wake with its DRAM out of self-refresh, a request taken at the SRE edge,
and a read-buffer hit that reported the installing block's corrected flag; each has a test in the benches that
fails before the repair. Both levels were laid out again from synthesis (runs/vault-repair.rst).
vault-signoff-10 reads SIGNOFF PASS with 27 checks on vault-route-7, and quadrant-signoff-18 SIGNOFF PASS with
29 checks on quadrant-route-18, the quadrant on vault-route-7's views through routed rounds 1 to 5. Rounds 6 to
19, which took the layouts before the repair from quadrant-route-8 to quadrant-route-17 (runs/clock-closing.rst
to runs/sram-retap-2.rst), aim clock pins from tables measured on those databases. They stay in
`flow/quadrant/eco.tcl` and run from `flow/flow.mk` at dff1d10, and the new layout does not take them. Without
them the own reports on quadrant-route-18 read CLK_V skew 115.2 ps (limit 100), CLK_Q insertion 361.8 ps (limit
350), flat CLK_R hold -6.2 to -9.0 ps at the CLK_R reset synchronizer's first stage, review case R10 met by 1 of
8 vaults at SS, and 16 of 56 SRAM clock pins outside 30 to 50 ps; quadrant-route-17 had met the first three and
R10 at SS, with 12 SRAM pins outside. quadrant-signoff-17 on quadrant-route-17 was the release before, on the
vault before the repair. The mutants of both benches pass (vault 96.7% and 85%, quadrant 90% and 95%).

## Targets against measured results

Figures name their run (records in `runs/`) and the commit that the run was made from. vault-route-7 ran on
the RTL of 0dd1f13 with the vault flow as it stands, and quadrant-route-18 on vault-route-7's views with the
flow of 3876b17 (routed rounds 1 to 5), both with 11 threads (`FLOW_THREADS=11`); their sign-off runs and own
reports were made at 0dd1f13 and 3876b17. Figures in brackets that name an earlier run come from the layouts
before the repair: quadrant-route-8 to -17 on vault-route-6 and the rounds of their records. Rows that name
quadrant-route-4 come from the layout before freeze.

| target | limit | measured | run, commit | state |
|---|---|---|---|---|
| vault sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed, on the repaired RTL (vault-signoff-8 and -9 on vault-route-6 passed before the repair) | vault-signoff-10 on vault-route-7, 0dd1f13 | met |
| vault bench, 10 runs | BENCH PASS | 14 of 14 items, with the sleep rules of the repaired interface and the hit-meets-install sweep | vault-signoff-10, 0dd1f13 | met |
| vault coverage, lines and branches | 90% | 99.3% (898 of 904), 98.8% (403 of 408) | vault-signoff-10, 0dd1f13 | met |
| vault mutants | 85% and 70% | 29 of 30 (96.7%) and 17 of 20 (85%), 1 proved equivalent; survivors 13 and 99 change no outcome that the specification defines, 95 and 103 are equivalent (runs/mutants.rst) | vault-signoff-10, 0dd1f13 | met, survivors argued |
| vault gate-level bench | every run from every start state | 20 of 20 items pass | vault-signoff-10 | met |
| vault against its RTL | pass | 6 of 6 items; 325 of 325 outputs and 6,810 of 6,828 registers proved, the other 18 with no difference in 64 random runs of 20,000 cycles | vault-signoff-10 | met |
| read-buffer hit latency | at most 6 CLK_V cycles | 6 | vault-signoff-10 | met |
| burst bandwidth | 16 B per CLK_V cycle | 16 | vault-signoff-10 | met |
| quadrant response rate | 2.0 FLITs per CLK_Q cycle | 2.0 (hits and misses mixed) | quadrant bench workload, 94f7bdb | met |
| quadrant bench | BENCH PASS | 15 of 15 items, one_vault at 0.595 FLITs per CLK_Q cycle against its 0.54 floor, with the re-sleep in the wake and the hit-meets-install sweep | quadrant-signoff-18, 0dd1f13 | met |
| quadrant coverage, lines and branches | 90% | 99.3% (1,468 of 1,478) and 98.9% (631 of 638) | quadrant-signoff-18 | met |
| quadrant mutants | 85% and 70% | 27 of 30 (90%) and 19 of 20 (95%); survivors 3, 13, 22 and 107 change no outcome at the ports (runs/mutants.rst) | quadrant-signoff-18, 0dd1f13 | met, survivors listed |
| protocol models | no error | both pass, 5.8 M and 2.4 M states | make model, e61910b | met |
| vault cells | about 26,000 planned, ceiling 52,000 | 24,467 synthesized, 22,641 at sign-off (buffers and ties aside), 32,057 placed and routed | vault-signoff-10, vault-route-7 | within ceiling |
| quadrant own cells | about 17,000 planned, ceiling 34,000 | 38,782 synthesized, 46,713 placed, 60,224 after the tree, 63,444 routed, 66,502 after the five routed rounds; 36,131 at sign-off, buffers and ties aside (at most 51,000) | quadrant-route-18, quadrant-signoff-18 | over the plan, within sign-off's ceiling |
| vault outline | 1:2, 58% start | core 59.832 x 119.880 um, die 61.992 x 122.040 um (7,565.5 um2), 57.9% at floorplan | vault-route-7 | met |
| quadrant outline | about 2.5:1, channels at most 12 um | die 580.176 x 228.150 um (2.54:1, 132,370 um2), 10.008 um channels | quadrant-route-6 | met |
| vault setup, func, SS/TT/FF | 0 ps | +8.2 / +154.8 / +216.0 ps (vault-signoff-8: +28.8 / +178.8 / +212.3) | vault-signoff-10 | met |
| vault hold, func, SS/TT/FF | 0 ps | +13.6 / +11.4 / +3.4 ps, worst at SS from the `req_header[10]` input and at FF into a read-buffer scan input | vault-signoff-10 | met, under the 4 to 6 ps that a block can lose at the top |
| vault setup, shift, SS | 0 ps | +4,829.4 ps (scan lockup to a scan input) | vault-signoff-10 | met |
| vault hold, shift, SS/TT/FF | 0 ps | +10.6 / +10.4 / +3.4 ps | vault-signoff-10 | met |
| vault hold buffers | at most 8% of cell area | 7.02% | vault-route-7, `make report-physical` | met |
| vault SLVT share | at most 35% | 0.4% | vault-route-7, `make report-physical` | met |
| vault CLK_V insertion, SS | about 300 ps, at most 350 | 282.5 ps latest register, 261.0 ps mean (own script on sign-off's parasitics) | vault-route-7, `make report-clock-vault` | met |
| vault CLK_V skew | at most 80 ps | 59.3 ps between register arrivals (own script); sign-off's `clock_skew_ns` reads 113.7 ps and is not a limit there | vault-route-7 | met by the own script |
| vault clock slew | 60 ps (sign-off) | 40.8 ps | vault-signoff-10 | met |
| vault static IR drop | 0.5% | VSS 0.24%, VDD 0.24% (1.69 mV) at 6.65 mW | vault-signoff-10 | met |
| vault DRC, LVS, routing | clean | DRC clean (kit's stock markers aside), LVS and router clean | vault-signoff-10 | met |
| vault equivalence, crossings, structure, port buffers | pass | pass; port registers within 33.5 ps of the mean at SS (sign-off's port skew, limit 62.5) | vault-signoff-10 | met |
| vault scan shift and four-state reset | every chain shifts, no unknown control output | 4 chains of 1,703 to 1,705 cycles shift with the traced length and polarity; no unknown control output in 4,000 CLK_V cycles after reset | vault-signoff-10's final netlist, `make gatesim-scan-vault gatesim-reset-vault` | met |
| quadrant sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed (quadrant-signoff-17 on quadrant-route-17 and earlier runs on the vault before the repair passed too) | quadrant-signoff-18 on quadrant-route-18, 3876b17 | met |
| quadrant setup and hold | 0 ps | sign-off, with the vault's views: func setup +6.0 ps (SS), hold +5.4 / +6.2 / +5.0 ps (SS/TT/FF); shift output setup +104.3 ps (SS), hold +5.4 / +6.2 / +5.0 ps; the flow's final report: setup CLK_V +67.2, CLK_Q +6.0 ps, hold CLK_V +5.3, CLK_Q +5.0, CLK_R +5.9 ps | quadrant-signoff-18, quadrant-route-18 | met |
| quadrant global and detailed routing | no overflow, no violations | 0 overflow; 0 router violations after detailed routing; the first routed round stopped with 901 markers and the second with 228 on the nets before, and the third to fifth ended clean; sign-off's routing check passes | quadrant-route-18, quadrant-signoff-18 | met |
| quadrant static IR drop (R11) | 2.5% per rail at the top | VSS 2.16% (15.1 mV) and VDD 1.85% (13.0 mV) at 253.3 mW with the bumps as sources, both worst at column 7's header SRAM (549.95, 82.1 and 82.8 um). Sign-off loads each SRAM with its Liberty's clock power, so the figure is an estimate | quadrant-signoff-18 | met |
| quadrant hold-buffer share | 10% of cell area | 7.47% (715.4 of 9,573.8 um2; 8.22% on quadrant-route-17) | quadrant-route-18, `make report-physical` | met |
| quadrant SLVT share | 35% of cells | 2.1% (1,390 of 66,502) | quadrant-route-18, `make report-physical` | met |
| quadrant CLK_V tree | 600 ps insertion, 100 ps skew | 463.3 to 578.5 ps over 53,231 registers, skew 115.2 ps (own report, SS, flat, sign-off's parasitics), from vault 0's earliest register to the top's latest (quadrant-route-17: 457.8 to 555.6 ps, skew 97.8; quadrant-route-8: skew 107.9) | quadrant-route-18, `make report-clock-quadrant` | insertion met, skew open |
| quadrant CLK_Q tree | 350 ps insertion, 80 ps skew | 283.8 to 361.8 ps over 10,761 registers, skew 77.9 ps (quadrant-route-17: 265.7 to 337.6 ps, skew 72.0; quadrant-route-8: 277.6 to 365.7 ps, skew 88.1) | quadrant-route-18, `make report-clock-quadrant` | skew met, insertion open |
| SRAM clock lead | 30 to 50 ps ahead of the launching flops | -6.7 to 96.7 ps ahead of the mean of each pin's launching registers, 16 of 56 pins outside 30 to 50: 5 short (column 3's staging write clocks, column 7's header write clock and its staging read clocks) and 11 long (five staging read clocks, three of the pool's write clocks and one of its read clocks, column 1's first staging write clock and column 2's header write clock) (quadrant-route-17: 8.3 to 68.8 ps, 12 outside; quadrant-route-8: 29 outside) | quadrant-route-18, `make report-clock-quadrant` | open |
| port-register spread (R10) | 15 ps from the top's mean CLK_V arrival | SS: 1 of 8 vaults within 15 ps (vault 5 at 14.4 ps; the others 15.3 to 18.5 ps, vault 0 early and the rest late); TT: 4 of 8 (vault 7 at 23.0 ps); FF: 2 of 8 (vault 7 at 28.8 ps). quadrant-route-17 read all 8 within 15 ps at SS, 7 at TT and 4 at FF; quadrant-route-8 had 7 of 8 over at SS | own flat report on quadrant-route-18 with sign-off's parasitics, `make report-flat` | open |
| flat timing, func, SS/TT/FF | 0 ps | setup CLK_Q +6.0, CLK_V +8.2 ps (SS); hold CLK_Q +5.4 / +6.2 / +5.0, CLK_V +10.9 / +11.4 / +2.1 ps; CLK_R hold -6.2 / -9.0 / -7.4 ps at the CLK_R reset synchronizer's first stage from `rst_r_n` (quadrant-route-17: CLK_R +28.5 / +18.0 / +9.4, CLK_V FF +4.4) | own flat report on quadrant-route-18 with sign-off's parasitics | CLK_R hold open |
| flat timing, shift, SS/TT/FF | 0 ps | setup +109.3 ps (SS), hold +10.5 / +7.1 / +5.1 ps | own flat report on quadrant-route-18 with sign-off's parasitics | met |
| packer select slack, SS (R12) | 0 ps | +10.1 ps, 0 of 368 select endpoints failing; the worst CLK_Q path (+6.0 ps) lies in the distributor (+6.2 ps on quadrant-route-17) | quadrant-route-18, `make report-packer` | met |
| quadrant crossings, equivalence, RTL match | pass | crossings 15 of 15 (333 crossings), equiv 6 of 6, rtl 7 of 7 (12 of 11,736 registers' next states rest on 64 random runs of 20,000 cycles) | quadrant-signoff-18 | met |
| quadrant scan shift and four-state reset | every chain shifts, no unknown control output | 8 chains of 8,249 to 8,318 cycles shift their pattern with the traced length and polarity; no unknown control output in 799 CLK_V cycles after reset | quadrant-signoff-18's final netlist with vault-signoff-10's, `make gatesim-scan-quadrant gatesim-reset-quadrant` | met |
| quadrant hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | LEF, Liberty at SS, TT and FF (one session each), GDS, netlist and SPEF from `make quadrant-views`; SDC in `constraints/` | quadrant-route-18 | met |
The SRAM timing rests on the typical-only fakeregfile views, so every SRAM path figure is an estimate.

## Layout

- `rtl/` the RTL, one module per file: `common/` (package and wrappers), `vault/`, `quadrant/`.
- `models/` two-clock SRAM models with the LEF's pin names.
- `tb/` reference model, DRAM and PHY model, link model, ring driver, and the benches `vault_tb`, `quadrant_tb`.
- `model/` the Murphi models of the vault's ordering protocol.
- `constraints/` SDC by level and mode (`func`, `shift`).
- `flow/` the Tcl flow: `lib/` shared stages, `vault/` and `quadrant/` setup, floorplan, clock and stage
  settings; `flow.mk`.
- `signoff/` the configurations and locked limits of both levels, and `pending`.
- `scripts/` CI, the floorplan and scan target check, `report/` (hold-buffer and SLVT share, utilization,
  clock trees, flat timing) and `gatesim/` (scan shift and four-state reset simulations).
- `tests/cases/` the bad inputs on which the project's own checks are seen to fail.
- `doc/` specification, interface, design review, protocol models. `runs/` run table, records and pictures.

## Use

Tools: Yosys and OpenROAD with the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, Verilator, Icarus,
KLayout, rumur (Debian package), and the machine's `signoff` command, which is the project's sign-off. Only
SIGNOFF PASS is signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: function checks, the vault through placement and its check, early sign-off on both levels, the target check |
| `make bench` | `signoff run --only lock,design,bench` on both levels |
| `make model` | both Murphi models (outside CI, about three minutes) |
| `make LEVEL-place`, `-cts`, `-grt`, `-route`, `-final`, `-gds` | the flow stage by stage; a database is kept after each stage in `build/LEVEL/` |
| `make vault-views` | the vault's hand-off views: LEF, Liberty at SS, TT and FF (one corner a session), GDS |
| `make LEVEL-check`, `make check-targets` | the placement check and the floorplan and scan target check |
| `make early` | `signoff run --early` on both levels |
| `make report-physical`, `report-clock`, `report-flat`, `report-packer` | hold-buffer and SLVT share, utilization, clock trees, flat timing, the packer select by path group; `make report-bad` shows each failing on a bad input |
| `make gatesim-scan-LEVEL`, `gatesim-reset-LEVEL` | scan shift and four-state reset simulations; `make gatesim-bad` shows each failing on a bad input |
| `make signoff` | both levels to GDS, `signoff run` on each, then the gate-level and physical reports on the final netlists |

`build/` may be a link to a cache folder. Stages rerun when the content of their inputs changes.
`FREEZE_BLOCKS=1` builds the quadrant on the vault's views as they stand, without remaking them.

## Open items

Listed in `signoff/pending`, from the project's own reports on quadrant-route-18 with sign-off's parasitics:
CLK_V skew over the quadrant (115.2 ps against 100), CLK_Q insertion (361.8 ps against 350), flat CLK_R hold into
the CLK_R reset synchronizer's first stage (-6.2 to -9.0 ps), review case R10 (1 of 8 vaults within 15 ps at SS,
4 at TT, 2 at FF) and the SRAM clock lead (16 of 56 pins outside 30 to 50 ps). The new layout takes the five
routed rounds that judge the database they run on by themselves. The rounds that closed CLK_V skew and CLK_Q
insertion on the layouts before the repair took the top's late subtrees through their clock gates (the sixth)
and its latest sinks to the fastest flavour (the eighth); the sixth also aimed the vault pins and SRAM pins from
offsets measured on quadrant-route-8, and the SRAM and vault-pin rounds after it from later reports, so each needs
its offsets measured again on quadrant-route-18 before it can run there. Flat timing counts the CLK_R inputs from
the mean CLK_R arrival over every register, the vaults' too, while the flow's hold repair gives that offset only to
the ring inputs, not to `rst_r_n`. Even on quadrant-route-17, R10 stayed open at TT and FF: the top's part of the
clock path to vaults 0, 6 and 7 holds 38 to 44 ps of wire, against 21 to 27 ps for vaults 2 to 5, and wire does
not speed up at FF as cells do, and a line of clock buffers from the root carried as much wire as the tree
(runs/vault-lines.rst); what remains there is a vault tree with a smaller share of its delay in wire. Its SRAM
retaps missed their predictions by up to 24.8 ps as each new input loads its tap (runs/sram-retap-2.rst).
Routed rounds that add many cells to a clean database stop with router markers that their later iterations do not
reduce (901 and 228 on quadrant-route-18, 132 to 446 on quadrant-route-10 to -15), and the round after each,
which takes up the nets that the markers name, routes clean. With the quadrant's function checks on 8 cores, CI
from a clean clone with an empty HOME passed all 7 steps in 21 minutes (about 1,260 s, at 3876b17, while the
quadrant's routed rounds ran beside it on 11 threads), against an aim of 20; the quadrant's bench and mutants are
the longest step. After freeze an RTL change needs a reason from a report, a review or a failing test.
