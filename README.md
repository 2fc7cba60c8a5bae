# MENTON-VC

MENTON-VC is one quadrant of the vault controller on the logic die of a stacked DRAM. It takes read and write
requests from the link layer on a 256-bit FLIT bus, spreads them over eight vault partitions (`mvc_vault`,
hardened once and placed eight times), and returns responses as 128-bit FLITs, up to two per link clock cycle.
Each vault drives the TSV PHY of its DRAM vault through a DFI-style port with SEC-DED on both paths. The top
(`mvc_quadrant`) holds the distributor, the write pool, the response packer and 28 two-clock SRAMs. Three
asynchronous clocks (CLK_V 800 MHz, CLK_Q 1 GHz, CLK_R 100 MHz) and full scan. The kit is ASAP7, the flow is
the project's own Tcl on Yosys and OpenROAD.

<img src="runs/vault_route.png" width="150" alt="routed vault, cells coloured by unit">

The routed vault (run vault-route-5): the write path at the south-west beside the pool pins, the read path at
the south beside the DFI read pins, the formatter and read buffer over the south and east, the request queue
in the middle and the scheduler and ring node at the north.

<img src="runs/quadrant_route.png" width="600" alt="routed quadrant (quadrant-route-14): eight vaults in a row, the SRAM band with the pool at its centre, the packer and distributor below">

The routed quadrant (run quadrant-route-14, whose layout is quadrant-route-10's: its last round changed cell
flavours alone, and the picture is the same): the eight vaults in a row at the north edge, each column's header
and staging SRAMs below its vault with the write pool's four SRAMs between columns 3 and 4, the packer (blue)
below them above the link pins, the distributor (orange) west of it and the link port (green) at the south edge.

**Status: RTL freeze at 6426790. `signoff` passes at both levels; the design is not yet signed off, because
the project's own port-spread, SRAM clock lead and flat timing reports still fail on the quadrant.**
vault-signoff-8 and -9 read SIGNOFF PASS on vault-route-6. quadrant-signoff-14 reads SIGNOFF PASS with 29 checks
on quadrant-route-14, which is quadrant-route-10 with an eighth routed round that changes cell flavours alone:
the buffers above the top's latest CLK_V sinks, scan lockup latches timed on the falling edge, take the fastest
flavour within bounds on setup, hold and the top's mean CLK_V arrival (runs/latest-sinks.rst). CLK_V's skew over
the quadrant is now met (96.9 ps against 100, from 102.2), as are CLK_V insertion and CLK_Q insertion and skew.
Every vault's port registers lie within 15 ps of the top's mean at SS (review case R10), 6 of 8 at TT and 4 of 8
at FF. Open are R10 at TT (up to 18.5 ps) and FF (up to 25.0 ps), the SRAM clock lead (32 of 56 pins outside 30
to 50 ps) and flat hold at FF, 2.3 ps short at a staging SRAM's write data from vault 4. Trials that moved the
latest lockup latches one buffer up their trees, or put delay cells behind the vaults' outputs for flat hold,
left 132 to 446 routing violations, which a further routed round, where one was run, took to 290 and 661 instead
of clearing; they were not kept.
quadrant-route-11 and quadrant-route-13 were not kept either (runs/clock-closing.rst, runs/sram-taps.rst). The
mutants of both benches pass (vault 96.7% and 85%, quadrant 90% and 95%).

## Targets against measured results

Figures name their run (records in `runs/`) and the commit that the run was made from. vault-route-5 ran on
the frozen RTL with the flow of c0d16a9, and vault-route-6 with that of e4024c9. quadrant-route-8 ran on
vault-route-6's views with the flow of e4024c9 to febed86 through four routed rounds and the fifth round of
bce61fe (runs/clock-balance.rst). quadrant-route-10 is quadrant-route-8's database with the sixth and seventh
rounds of 8e591da, and its GDS and views (runs/clock-closing.rst). quadrant-route-14 is quadrant-route-10's
database with the eighth round of 7027876, the flow that is committed now, and its GDS and views
(runs/latest-sinks.rst); the quadrant flow runs with 11 threads (`FLOW_THREADS=11`). quadrant-route-7
(runs/port-round.rst) was built on vault-route-5. Rows that name quadrant-route-4 come from the layout before
freeze.

| target | limit | measured | run, commit | state |
|---|---|---|---|---|
| vault sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, on the frozen RTL with the port registers balanced (vault-signoff-7 on vault-route-5 passed 27 before) | vault-signoff-8 on vault-route-6, e4024c9; vault-signoff-9 the same with the record written | met |
| vault bench, 10 runs | BENCH PASS | 14 of 14 items, with the linked-read checks and the queue run | vault-signoff-7, cc172c4 | met |
| vault coverage, lines and branches | 90% | 99.3%, 98.8% | vault-signoff-7, cc172c4 | met |
| vault mutants | 85% and 70% | 29 of 30 (96.7%) and 17 of 20 (85%), 2 equivalent, on the frozen RTL with the queue run; survivors 13 and 99 change no outcome that the specification defines, and 95 and 111 are equivalent (runs/mutants.rst) | vault-signoff-7, cc172c4 | met, survivors argued |
| vault gate-level bench | every run from every start state | 20 of 20 items pass | vault-signoff-7 | met |
| vault against its RTL | pass | 6 of 6 items; 19 of 20,809 points rest on 20,000 random cycles | vault-signoff-6 | met |
| read-buffer hit latency | at most 6 CLK_V cycles | 6 | vault-signoff-6 | met |
| burst bandwidth | 16 B per CLK_V cycle | 16 | vault-signoff-6 | met |
| quadrant response rate | 2.0 FLITs per CLK_Q cycle | 2.0 (hits and misses mixed) | quadrant bench workload, 94f7bdb | met |
| quadrant bench | BENCH PASS | 15 of 15 items, one_vault at 0.595 FLITs per CLK_Q cycle against its 0.54 floor (0.449 before linked reads) | quadrant-signoff-14, 7027876 | met |
| quadrant coverage, lines and branches | 90% | 3 of 3 items pass (99.3% and 98.9% in quadrant-func-1) | quadrant-signoff-14 | met |
| quadrant mutants | 85% and 70% | 27 of 30 (90%) and 19 of 20 (95%); survivors 3, 13, 22 and 107 change no outcome at the ports | runs/mutants.rst, bench of e04cc86 | met, survivors listed |
| protocol models | no error | both pass, 5.8 M and 2.4 M states | make model, e61910b | met |
| vault cells | about 26,000 planned, ceiling 52,000 | 24,448 synthesized, 22,565 at sign-off (buffers and ties aside), 31,910 placed and routed | vault-signoff-6 | within ceiling |
| quadrant own cells | about 17,000 planned, ceiling 34,000 | 38,782 synthesized, 46,828 placed, 61,204 after the tree, 67,631 routed; 36,131 at sign-off, buffers and ties aside (at most 51,000) | quadrant-route-10, quadrant-signoff-12 | over the plan, within sign-off's ceiling |
| vault outline | 1:2, 58% start | core 59.832 x 119.880 um, die 61.992 x 122.040 um (7,565.5 um2), 57.9% at floorplan | vault-signoff-6 | met |
| quadrant outline | about 2.5:1, channels at most 12 um | die 580.176 x 228.150 um (2.54:1, 132,370 um2), 10.008 um channels | quadrant-route-6 | met |
| vault setup, func, SS/TT/FF | 0 ps | +28.8 / +178.8 / +212.3 ps | vault-signoff-8 | met |
| vault hold, func, SS/TT/FF | 0 ps | +15.3 / +9.1 / +2.9 ps, worst from the `req_header[9]` input (+19.6 / +11.7 / +6.1 on vault-route-5) | vault-signoff-8 | met, under the 4 to 6 ps that a block can lose at the top |
| vault setup, shift, SS | 0 ps | +4,806.6 ps (scan lockup to a scan input) | vault-signoff-8 | met |
| vault hold, shift, SS/TT/FF | 0 ps | +10.0 / +7.7 / +1.6 ps | vault-signoff-8 | met |
| vault hold buffers | at most 8% of cell area | 6.98% | vault-route-6, `make report-physical` | met |
| vault SLVT share | at most 35% | 0.6% | vault-route-6, `make report-physical` | met |
| vault CLK_V insertion, SS | about 300 ps, at most 350 | 280.8 ps latest register, 262.4 ps mean; port registers 262.7 to 277.5 ps (own script and the SS view) | vault-route-6, `make report-clock-vault` | met |
| vault CLK_V skew | at most 80 ps | 60.9 ps between register arrivals (own script); vault-signoff-4 read 150 ps in sign-off's `clock_skew_ns`, which later runs were not compared with | vault-route-6 | met by the own script |
| vault clock slew | 60 ps (sign-off) | 34.9 ps | vault-signoff-6 | met |
| vault static IR drop | 0.5% | VSS 0.22%, VDD 0.24% (1.67 mV) at 6.69 mW | vault-signoff-8 | met |
| vault DRC, LVS, routing | clean | DRC clean (kit's stock markers aside), LVS and router clean | vault-signoff-6 | met |
| vault equivalence, crossings, structure, port buffers | pass | pass | vault-signoff-6 | met |
| vault scan shift and four-state reset | every chain shifts, no unknown control output | 4 chains of 1,703 to 1,705 cycles shift with the traced length and polarity; no unknown control output in 4,000 CLK_V cycles after reset | vault-signoff-8's final netlist, `make gatesim-scan-vault gatesim-reset-vault` | met |
| quadrant sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed (quadrant-signoff-12 on quadrant-route-10 and quadrant-signoff-11 on quadrant-route-8 passed too) | quadrant-signoff-14 on quadrant-route-14, 7027876 | met |
| quadrant setup and hold | 0 ps | sign-off, with the vault's views: func setup +6.2 ps (SS), hold +5.0 / +5.2 / +3.4 ps (SS/TT/FF); shift setup +95.6 ps (SS), hold +5.0 / +5.2 / +3.4 ps; the flow's final report: setup CLK_V +56.6, CLK_Q +6.2 ps, hold CLK_V +3.4, CLK_Q +5.0, CLK_R +5.1 ps | quadrant-signoff-14, quadrant-route-14 | met |
| quadrant global and detailed routing | no overflow, no violations | 0 overflow; 0 router violations after detailed routing and after each routed repair round but the sixth, whose 164 markers the seventh routed again clean; the eighth routes nothing; sign-off's routing check passes | quadrant-route-14, quadrant-signoff-14 | met |
| quadrant static IR drop (R11) | 2.5% per rail at the top | VSS 2.17% (15.2 mV) and VDD 1.85% (13.0 mV) at 254.0 mW with the bumps as sources; on quadrant-signoff-12 both were worst at column 7's header SRAM (549.95, 82.1 um). Sign-off loads each SRAM with its Liberty's clock power, so the figure is an estimate | quadrant-signoff-14 | met |
| quadrant hold-buffer share | 10% of cell area | 8.01% (771.0 of 9,631.0 um2; 7.79% on quadrant-route-8) | quadrant-route-14, `make report-physical` | met |
| quadrant SLVT share | 35% of cells | 5.2% (3,483 of 67,631, most of them clock buffers and gates of the routed rounds; 3,469 on quadrant-route-10) | quadrant-route-14, `make report-physical` | met |
| quadrant CLK_V tree | 600 ps insertion, 100 ps skew | 456.7 to 553.5 ps over 53,250 registers, skew 96.9 ps (own report, SS, flat, sign-off's parasitics), from vault 0's earliest register to the top's latest; the vaults' means lie 499.1 to 508.3 ps (quadrant-route-10: 456.7 to 558.8 ps, skew 102.2; quadrant-route-8: 470.2 to 578.1 ps, skew 107.9) | quadrant-route-14, `make report-clock-quadrant` | met |
| quadrant CLK_Q tree | 350 ps insertion, 80 ps skew | 267.2 to 328.7 ps over 10,761 registers, skew 61.5 ps (quadrant-route-8: 277.6 to 365.7 ps, skew 88.1) | quadrant-route-14, `make report-clock-quadrant` | met |
| SRAM clock lead | 30 to 50 ps ahead of the launching flops | -11.1 to 92.8 ps ahead of the mean of each pin's launching registers, 32 of 56 pins outside 30 to 50, most of them CLK_Q pins too late behind a hang buffer already at the fastest size; read on the routed layout from quadrant-route-8 on (quadrant-route-8: -10.3 to 89.8 ps, 29 outside; its tree stage had read 6.4 to 41.6 ps) | quadrant-route-14, `make report-clock-quadrant` | open |
| port-register spread (R10) | 15 ps from the top's mean CLK_V arrival | SS: all 8 vaults within 15 ps (largest 14.2 ps, vault 6); TT: 6 of 8 (vaults 6 and 7 at 16.9 and 18.5 ps); FF: 4 of 8 (vaults 0, 3, 6 and 7 at 20.5, 16.9, 19.8 and 25.0 ps). quadrant-route-10 read 13.4 ps at SS, 16.4 and 18.0 at TT, 20.2 to 24.7 at FF; quadrant-route-8 had 7 of 8 over at SS | own flat report on quadrant-route-14 with sign-off's parasitics, `make report-flat` | met at SS, open at TT and FF |
| flat timing, func, SS/TT/FF | 0 ps | setup CLK_Q +6.2, CLK_V +19.9 ps (SS); hold CLK_Q +5.0 / +5.2 / +5.0, CLK_R +27.7 / +18.0 / +5.3, CLK_V +7.2 / +5.4 / -2.3 ps: at FF the worst is u_column4.u_staging_sram1's wdata_in[60], written by vault 4, where sign-off, timing the vault by its view, reads the quadrant's hold at +3.4 ps; on quadrant-route-10 eight data inputs of staging SRAMs written by vaults 4, 5 and 7 read -2.3 to -0.2 ps (quadrant-route-8: all met, CLK_V FF +1.0) | own flat report on quadrant-route-14 with sign-off's parasitics | open at FF |
| flat timing, shift, SS/TT/FF | 0 ps | setup +106.3 ps (SS), hold +14.4 / +5.4 / +3.4 ps | own flat report on quadrant-route-14 with sign-off's parasitics | met |
| packer select slack, SS (R12) | 0 ps | +6.2 ps, the worst CLK_Q path, 0 of 368 select endpoints failing (+6.1 ps on quadrant-route-8) | quadrant-route-14, `make report-packer` | met |
| quadrant crossings, equivalence, RTL match | pass | crossings 15 of 15, equiv 6 of 6, rtl 7 of 7 (12 of 44,427 compare points rest on 20,000 random cycles) | quadrant-signoff-14 | met |
| quadrant scan shift and four-state reset | every chain shifts, no unknown control output | 8 chains of 8,249 to 8,318 cycles shift their pattern with the traced length and polarity; no unknown control output in 799 CLK_V cycles after reset | quadrant-signoff-14's final netlist with vault-signoff-8's, `make gatesim-scan-quadrant gatesim-reset-quadrant` | met |
| quadrant hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | LEF, Liberty at SS, TT and FF (one session each), GDS, netlist and SPEF from `make quadrant-views`; SDC in `constraints/` | quadrant-route-14 | met |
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

Listed in `signoff/pending`, from the project's own reports on quadrant-route-14 with sign-off's parasitics:
the port-register spread of review case R10 at TT and FF (up to 18.5 and 25.0 ps; every vault is within 15 ps at
SS), the SRAM clock lead (32 of 56 pins outside 30 to 50 ps) and flat hold at FF (-2.3 ps at a staging SRAM data
input that vault 4 writes). The vault pins' path is mostly wire and the top's registers sit behind delay cells, so
at FF the port registers of the outer vaults come later than at SS by more than a hang buffer can trim without
breaking SS or the CLK_V skew; the next step is a pin path with the same share of cells as the top's. The flat
hold misses need delay cells on the vault's side of those nets, or a longer lead on the staging SRAMs' write
clocks: delay cells at the SRAMs' pin edge (quadrant-route-11 and a trial on quadrant-route-10) and at the vaults'
output pins (a trial) left the router 228 to 661 markers, and a 44 ps lead met flat hold on quadrant-route-13. The
SRAM pins whose lead is short hang behind the fastest buffer already; moving that buffer beside the pin or to
another tap (quadrant-route-13) loads the chains that clock the columns' registers and raised CLK_V's skew, so
they need a tap buffer of their own at the head of each chain, and any move of a clock sink needs the slew bound.
Routed rounds on this database have not routed clean since the seventh: the trials of an eighth round ended with
132 to 446 violations, and a further round took them to 290 and 661, so the next change that adds cells should
start from a fresh detailed route. With the quadrant's function checks on 8 cores, CI from a clean clone with an
empty HOME passed all 7 steps in 15.1 minutes (907 s, at 8508bac, on an otherwise idle machine), against an aim of
20; the quadrant's bench and mutants are still the longest step. After freeze an RTL change needs a reason from a report, a review or a failing test.
