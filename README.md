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

<img src="runs/quadrant_route.png" width="600" alt="routed quadrant (quadrant-route-8): eight vaults in a row, the SRAM band with the pool at its centre, the packer and distributor below">

The routed quadrant (run quadrant-route-8): the eight vaults in a row at the north edge, each column's header
and staging SRAMs below its vault with the write pool's four SRAMs between columns 3 and 4, the packer (blue)
below them above the link pins, the distributor (orange) west of it and the link port (green) at the south edge.

**Status: RTL freeze at 6426790. `signoff` passes at both levels; the design is not yet signed off, because
the project's own clock tree and port-spread reports still fail on the quadrant.** vault-signoff-8 and -9 read
SIGNOFF PASS on vault-route-6, whose tree now balances the port registers behind the request, pool and response
ports (262.7 to 277.5 ps at SS, a 37 ps spread before). quadrant-signoff-11 reads SIGNOFF PASS with 29 checks on
quadrant-route-8, built on vault-route-6's views with the vault pins aimed by the port registers' arrival, the
column gates advanced and the routed port round trimming the vault pins and taking late clock subtrees to the
fastest flavour. CLK_V insertion now passes (578.1 ps against 600, from 646.7) and the vaults' mean arrivals lie
within 5.3 ps of each other. Open are CLK_V skew (107.9 ps against 100), CLK_Q insertion and skew (365.7 ps
against 350, 88.1 ps against 80), the port-register spread of review case R10 (up to 19.8 ps against 15, 7 of 8
vaults over) and the SRAM clock lead; quadrant-route-9 trims the vault pins again and reads R10 within 15 ps for
7 of 8 vaults at SS, but 5 of 8 are over at FF and flat hold misses by 1.9 ps there, so quadrant-route-8 stays
the released layout (runs/clock-balance.rst). The mutants of
both benches pass (vault 96.7% and 85%, quadrant 90% and 95%).

## Targets against measured results

Figures name their run (records in `runs/`) and the commit that the run was made from. vault-route-5 ran on
the frozen RTL with the flow of c0d16a9, and vault-route-6 with that of e4024c9. quadrant-route-8 ran on
vault-route-6's views with the flow of e4024c9 to febed86 through four routed rounds and the fifth round of
bce61fe (runs/clock-balance.rst). quadrant-route-7 (runs/port-round.rst) was built on vault-route-5. Rows that
name quadrant-route-4 come from the layout before freeze.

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
| quadrant bench | BENCH PASS | 15 of 15 items, one_vault at 0.595 FLITs per CLK_Q cycle against its 0.54 floor (0.449 before linked reads) | quadrant-signoff-11, bce61fe | met |
| quadrant coverage, lines and branches | 90% | 3 of 3 items pass (99.3% and 98.9% in quadrant-func-1) | quadrant-signoff-11 | met |
| quadrant mutants | 85% and 70% | 27 of 30 (90%) and 19 of 20 (95%); survivors 3, 13, 22 and 107 change no outcome at the ports | runs/mutants.rst, bench of e04cc86 | met, survivors listed |
| protocol models | no error | both pass, 5.8 M and 2.4 M states | make model, e61910b | met |
| vault cells | about 26,000 planned, ceiling 52,000 | 24,448 synthesized, 22,565 at sign-off (buffers and ties aside), 31,910 placed and routed | vault-signoff-6 | within ceiling |
| quadrant own cells | about 17,000 planned, ceiling 34,000 | 38,782 synthesized, 46,828 placed, 61,204 after the tree, 67,244 routed; 36,131 at sign-off, buffers and ties aside (at most 51,000) | quadrant-route-8, quadrant-signoff-11 | over the plan, within sign-off's ceiling |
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
| quadrant sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed (quadrant-signoff-10 on quadrant-route-7 passed too) | quadrant-signoff-11 on quadrant-route-8, bce61fe | met |
| quadrant setup and hold | 0 ps | sign-off: setup +6.1 ps (CLK_Q, SS), hold +1.9 ps (FF), shift setup +4,339 ps, shift hold +5.0 ps (FF); the flow's final report: setup CLK_V +69.7, CLK_Q +6.1 ps, hold CLK_V +5.1, CLK_Q +1.9, CLK_R +5.1 ps | quadrant-signoff-11, quadrant-route-8 | met |
| quadrant global and detailed routing | no overflow, no violations | 0 overflow; 0 router violations after detailed routing and after each of the five routed repair rounds | quadrant-route-8 | met |
| quadrant static IR drop (R11) | 2.5% per rail at the top | VSS 2.17% (15.2 mV) and VDD 1.86% (13.0 mV), both worst at column 7's header SRAM (549.95, 82.1 um), at 253.7 mW with the bumps as sources. Sign-off loads each SRAM with its Liberty's clock power, so the figure is an estimate | quadrant-signoff-11 | met |
| quadrant hold-buffer share | 10% of cell area | 7.79% | quadrant-route-8, `make report-physical` | met |
| quadrant SLVT share | 35% of cells | 4.4% (2,955 of 67,244, most of them clock buffers of the port round) | quadrant-route-8, `make report-physical` | met |
| quadrant CLK_V tree | 600 ps insertion, 100 ps skew | 470.2 to 578.1 ps over 53,250 registers, skew 107.9 ps (own report, SS, flat, sign-off's parasitics); the vaults' means lie 512.6 to 517.9 ps and their registers end by 554.4 ps, and a top register is the latest (quadrant-route-7: 646.7 ps, skew 163.1) | quadrant-route-8, `make report-clock-quadrant` | insertion met, skew open |
| quadrant CLK_Q tree | 350 ps insertion, 80 ps skew | 277.6 to 365.7 ps over 10,761 registers, skew 88.1 ps (quadrant-route-7: 378.5 ps, skew 77.6) | quadrant-route-8, `make report-clock-quadrant` | open |
| SRAM clock lead | 30 to 50 ps ahead of the launching flops | 6.4 to 41.6 ps, 8 of 56 pins under 30 | quadrant-route-8 (tree stage) | open |
| port-register spread (R10) | 15 ps from the top's mean CLK_V arrival | 0.4 to 19.8 ps at SS, 7 of 8 vaults over (13.5 to 29.5 ps at FF); quadrant-route-9, trimmed with the flat offset, reads 1 of 8 vaults over at SS but 5 of 8 at FF and misses flat hold at FF by 1.9 ps, on the flow's extraction and without sign-off | own flat report on quadrant-route-8, `make report-flat` | open |
| flat timing, func, SS/TT/FF | 0 ps | setup CLK_Q +6.1, CLK_V +35.6 ps (SS); hold CLK_Q +3.7 / +5.4 / +1.9, CLK_V +9.6 / +9.3 / +1.0, CLK_R +27.7 / +18.0 / +5.3 ps | own flat report on quadrant-route-8 with sign-off's parasitics | met |
| flat timing, shift, SS/TT/FF | 0 ps | setup +112.8 ps (SS), hold +17.0 / +9.3 / +5.1 ps | own flat report on quadrant-route-8 with sign-off's parasitics | met |
| packer select slack, SS (R12) | 0 ps | +6.1 ps, the worst CLK_Q path (+19.5 ps on quadrant-route-7) | quadrant-route-8, `make report-packer` | met |
| quadrant crossings, equivalence, RTL match | pass | crossings 15 of 15, equiv 6 of 6, rtl 7 of 7 (0 differences in 64 random runs of 20,000 cycles) | quadrant-signoff-11 | met |
| quadrant scan shift and four-state reset | every chain shifts, no unknown control output | 8 chains of 8,249 to 8,318 cycles shift their pattern with the traced length and polarity; no unknown control output in 799 CLK_V cycles after reset | quadrant-signoff-11's final netlist with vault-signoff-8's, `make gatesim-scan-quadrant gatesim-reset-quadrant` | met |
| quadrant hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | LEF, Liberty at SS, TT and FF (one session each), GDS, netlist and SPEF from `make quadrant-views`; SDC in `constraints/` | quadrant-route-8 | met |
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

Listed in `signoff/pending`, from the project's own reports on quadrant-route-8: CLK_V skew (107.9 ps), CLK_Q
insertion and skew (365.7 and 88.1 ps), the port-register spread of review case R10 (up to 19.8 ps, 7 of 8 vaults
over) and the SRAM clock lead. quadrant-route-9 trims the vault pins with the offset between the vault's view and
flat timing, and reads R10 within 15 ps for 7 of 8 vaults at SS on the flow's extraction, but 5 of 8 are over
at FF and flat CLK_V hold misses by 1.9 ps at an SRAM input there. R10 needs a trim that weighs SS and FF
together, a faster pin for vault 3 and a hold round after it. A top register on a
late branch sets the CLK_V skew, and the CLK_Q tree needs its earliest leaves brought later where its late
subtrees were sped up (runs/clock-balance.rst). The CI run from a clean clone took 32.8 minutes on a machine that
was also routing, against an aim of 20, almost all of it the quadrant's bench and mutants. After freeze an RTL
change needs a reason from a report, a review or a failing test.
