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

<img src="runs/quadrant_route.png" width="600" alt="routed quadrant (quadrant-route-17): eight vaults in a row, the SRAM band with the pool at its centre, the packer and distributor below">

The routed quadrant (run quadrant-route-17): the eight vaults in a row at the north edge, each column's header
and staging SRAMs below its vault with the write pool's four SRAMs between columns 3 and 4, the packer (blue)
below them above the link pins, the distributor (orange) west of it and the link port (green) at the south edge.

**Status: RTL freeze at 6426790; the vault's RTL changed after it at 0dd1f13 to mend three faults that
simulation found (sleep and wake, the SRE edge, a read-buffer hit's corrected flag). vault-signoff-10 reads
SIGNOFF PASS on the repaired vault (vault-route-7, runs/vault-repair.rst). The quadrant on the repaired vault
(quadrant-route-18) is being laid out and is not signed off yet; the quadrant rows below and the paragraph that
follows still describe quadrant-route-17 on the vault before the repair.**
vault-signoff-8 and -9 read SIGNOFF PASS on vault-route-6. quadrant-signoff-17 reads SIGNOFF PASS with 29 checks
on quadrant-route-17, which is quadrant-route-15 with seven more routed rounds (runs/sram-retap-2.rst): the
thirteenth joins 9 SRAM hang buffers to other taps within 8 um and gives 2 another size, the fourteenth trims
flavours and repairs hold, the fifteenth and sixteenth repair hold, the seventeenth gives the hang buffers of
vaults 6 and 7 another flavour, and the eighteenth and nineteenth repair hold with 6 ps more at the staging SRAMs'
write data. The SRAM pins outside 30 to 50 ps fell from 17 to 12, the review case R10 misses from 6 to 5, and flat
hold at FF rose from +1.7 to +4.4 ps; CLK_V's skew over the quadrant (97.8 ps against 100), CLK_V insertion and
CLK_Q insertion and skew stay as they were. Every vault's port registers lie within 15 ps of the top's mean at SS,
7 of 8 at TT and 4 of 8 at FF. Open are R10 at TT (vault 7, 17.7 ps) and FF (vaults 0, 3, 6 and 7, up to 25.0 ps)
and the SRAM clock lead (12 of 56 pins outside 30 to 50 ps). quadrant-route-16, the first four of those rounds,
passed sign-off too (quadrant-signoff-16), with vault 1 0.1 ps over at FF. A trial that fed four vault pins from
lines of clock buffers from the root showed that such a line carries as much wire as the tree, and was not kept
(runs/vault-lines.rst). quadrant-route-15, signed off by quadrant-signoff-15, was the release before
(runs/sram-retap.rst); trials on quadrant-route-10 that moved the latest lockup latches one buffer up their trees,
or put delay cells behind the vaults' outputs for flat hold, left 132 to 446 routing violations and were not kept.
quadrant-route-11 and quadrant-route-13 were not kept either (runs/clock-closing.rst, runs/sram-taps.rst). The
mutants of both benches pass (vault 96.7% and 85%, quadrant 90% and 95%).

## Targets against measured results

Figures name their run (records in `runs/`) and the commit that the run was made from. vault-route-5 ran on
the frozen RTL with the flow of c0d16a9, and vault-route-6 with that of e4024c9. quadrant-route-8 ran on
vault-route-6's views with the flow of e4024c9 to febed86 through four routed rounds and the fifth round of
bce61fe (runs/clock-balance.rst). quadrant-route-10 is quadrant-route-8's database with the sixth and seventh
rounds of 8e591da, and its GDS and views (runs/clock-closing.rst). quadrant-route-14 is quadrant-route-10's
database with the eighth round of 7027876, and its GDS and views (runs/latest-sinks.rst). quadrant-route-15 is
quadrant-route-14's database with the ninth to twelfth rounds of 6247929, and its GDS and views
(runs/sram-retap.rst). quadrant-route-16 is quadrant-route-15's database with the thirteenth to sixteenth rounds,
and quadrant-route-17 quadrant-route-16's with the seventeenth to nineteenth, of ab8aa11, the flow that is committed
now, each with its GDS and views (runs/sram-retap-2.rst); the quadrant flow runs with 11 threads
(`FLOW_THREADS=11`). quadrant-route-7
(runs/port-round.rst) was built on vault-route-5. Rows that name quadrant-route-4 come from the layout before
freeze.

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
| quadrant bench | BENCH PASS | 15 of 15 items, one_vault at 0.595 FLITs per CLK_Q cycle against its 0.54 floor (0.449 before linked reads) | quadrant-signoff-17, ab8aa11 | met |
| quadrant coverage, lines and branches | 90% | 3 of 3 items pass (99.3% and 98.9% in quadrant-func-1) | quadrant-signoff-17 | met |
| quadrant mutants | 85% and 70% | 27 of 30 (90%) and 19 of 20 (95%); survivors 3, 13, 22 and 107 change no outcome at the ports | runs/mutants.rst, bench of e04cc86 | met, survivors listed |
| protocol models | no error | both pass, 5.8 M and 2.4 M states | make model, e61910b | met |
| vault cells | about 26,000 planned, ceiling 52,000 | 24,467 synthesized, 22,641 at sign-off (buffers and ties aside), 32,057 placed and routed | vault-signoff-10, vault-route-7 | within ceiling |
| quadrant own cells | about 17,000 planned, ceiling 34,000 | 38,782 synthesized, 46,828 placed, 61,204 after the tree, 67,631 routed, 67,900 after the ninth to twelfth rounds, 68,013 after the thirteenth to nineteenth; 36,131 at sign-off, buffers and ties aside (at most 51,000) | quadrant-route-10, quadrant-signoff-12; quadrant-route-17 | over the plan, within sign-off's ceiling |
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
| quadrant sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed (quadrant-signoff-16 on quadrant-route-16, -15 on quadrant-route-15, -14 on quadrant-route-14, -12 on quadrant-route-10 and -11 on quadrant-route-8 passed too) | quadrant-signoff-17 on quadrant-route-17, ab8aa11 | met |
| quadrant setup and hold | 0 ps | sign-off, with the vault's views: func setup +6.2 ps (SS), hold +6.8 / +5.1 / +5.0 ps (SS/TT/FF); shift setup +98.2 ps (SS), hold +6.8 / +5.1 / +5.1 ps; the flow's final report: setup CLK_V +58.0, CLK_Q +6.2 ps, hold CLK_V +5.0, CLK_Q +5.1, CLK_R +10.5 ps | quadrant-signoff-17, quadrant-route-17 | met |
| quadrant global and detailed routing | no overflow, no violations | 0 overflow; 0 router violations after detailed routing and at the end of the routed repair rounds: the sixth, ninth and eleventh stopped with 164, 134 and 136 markers, which the round after each routed again clean; the thirteenth to nineteenth all ended clean; the eighth and seventeenth route nothing; sign-off's routing check passes | quadrant-route-17, quadrant-signoff-17 | met |
| quadrant static IR drop (R11) | 2.5% per rail at the top | VSS 2.17% (15.2 mV) and VDD 1.85% (13.0 mV) at 254.0 mW with the bumps as sources, both worst at column 7's header SRAM (549.95, 82.1 and 82.8 um). Sign-off loads each SRAM with its Liberty's clock power, so the figure is an estimate | quadrant-signoff-17 | met |
| quadrant hold-buffer share | 10% of cell area | 8.22% (793.2 of 9,653.4 um2; 8.15% on quadrant-route-15) | quadrant-route-17, `make report-physical` | met |
| quadrant SLVT share | 35% of cells | 5.1% (3,483 of 68,013, most of them clock buffers and gates of the routed rounds) | quadrant-route-17, `make report-physical` | met |
| quadrant CLK_V tree | 600 ps insertion, 100 ps skew | 457.8 to 555.6 ps over 53,250 registers, skew 97.8 ps (own report, SS, flat, sign-off's parasitics), from vault 0's earliest register to the top's latest (quadrant-route-15 the same; quadrant-route-14: 456.7 to 553.5 ps, skew 96.9; quadrant-route-10: skew 102.2; quadrant-route-8: skew 107.9) | quadrant-route-17, `make report-clock-quadrant` | met |
| quadrant CLK_Q tree | 350 ps insertion, 80 ps skew | 265.7 to 337.6 ps over 10,761 registers, skew 72.0 ps (quadrant-route-15: 265.6 to 337.6 ps; quadrant-route-14: 267.2 to 328.7 ps, skew 61.5; quadrant-route-8: 277.6 to 365.7 ps, skew 88.1) | quadrant-route-17, `make report-clock-quadrant` | met |
| SRAM clock lead | 30 to 50 ps ahead of the launching flops | 8.3 to 68.8 ps ahead of the mean of each pin's launching registers, 12 of 56 pins outside 30 to 50: 6 short, 5 of them on CLK_Q, and 6 long (quadrant-route-15: 7.1 to 61.4 ps, 17 outside; quadrant-route-14: -11.1 to 92.8 ps, 32 outside; quadrant-route-8: 29 outside; its tree stage had read 6.4 to 41.6 ps) | quadrant-route-17, `make report-clock-quadrant` | open |
| port-register spread (R10) | 15 ps from the top's mean CLK_V arrival | SS: all 8 vaults within 15 ps (largest 12.6 ps, vault 4); TT: 7 of 8 (vault 7 at 17.7 ps); FF: 4 of 8 (vaults 0, 3, 6 and 7 at 20.6, 16.6, 17.6 and 25.0 ps; vault 1 at 15.0). quadrant-route-15 read 13.6 ps at SS, vaults 6 and 7 over at TT (16.5 and 18.1) and the same four at FF (up to 24.6); quadrant-route-8 had 7 of 8 over at SS | own flat report on quadrant-route-17 with sign-off's parasitics, `make report-flat` | met at SS, open at TT and FF |
| flat timing, func, SS/TT/FF | 0 ps | setup CLK_Q +6.2, CLK_V +21.3 ps (SS); hold CLK_Q +6.8 / +5.1 / +5.1, CLK_R +28.5 / +18.0 / +9.4, CLK_V +7.2 / +5.7 / +4.4 ps; at FF the worst CLK_V hold is a scan input in vault 0 (quadrant-route-15: CLK_V FF +1.7 ps at u_column6.u_staging_sram1's wdata_in[58], written by vault 6; quadrant-route-14: -2.3 ps) | own flat report on quadrant-route-17 with sign-off's parasitics | met |
| flat timing, shift, SS/TT/FF | 0 ps | setup +118.9 ps (SS), hold +14.7 / +5.7 / +5.1 ps | own flat report on quadrant-route-17 with sign-off's parasitics | met |
| packer select slack, SS (R12) | 0 ps | +6.2 ps, the worst CLK_Q path, 0 of 368 select endpoints failing (+6.3 ps on quadrant-route-15, +6.1 on quadrant-route-8) | quadrant-route-17, `make report-packer` | met |
| quadrant crossings, equivalence, RTL match | pass | crossings 15 of 15, equiv 6 of 6, rtl 7 of 7 (13 of 44,352 compare points rest on 20,000 random cycles) | quadrant-signoff-17 | met |
| quadrant scan shift and four-state reset | every chain shifts, no unknown control output | 8 chains of 8,249 to 8,318 cycles shift their pattern with the traced length and polarity; no unknown control output in 799 CLK_V cycles after reset | quadrant-signoff-17's final netlist with vault-signoff-8's, `make gatesim-scan-quadrant gatesim-reset-quadrant` | met |
| quadrant hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | LEF, Liberty at SS, TT and FF (one session each), GDS, netlist and SPEF from `make quadrant-views`; SDC in `constraints/` | quadrant-route-17 | met |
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

Listed in `signoff/pending`, from the project's own reports on quadrant-route-17 with sign-off's parasitics:
the port-register spread of review case R10 at TT and FF (vault 7 at 17.7 ps at TT; vaults 0, 3, 6 and 7 at FF,
up to 25.0 ps; every vault is within 15 ps at SS) and the SRAM clock lead (12 of 56 pins outside 30 to 50 ps).
The top's part of the clock path to vaults 0, 6 and 7 holds 38 to 44 ps of wire, against 21 to 27 ps for vaults 2
to 5, and wire does not speed up at FF as cells do, so those vaults' port registers come later at FF than at SS by
more than a hang buffer can trim without breaking SS or CLK_V's skew. A line of clock buffers from the root to the
pin carried as much wire as the tree (48.2 against 41.3 ps to vault 7), so no top-level path gets round it; what
remains is a vault tree with a smaller share of its delay in wire, which moves all eight vaults at FF and takes
hold from the vaults' writes into the staging SRAMs, to be repaired at the top. Of the SRAM pins, 6 come too late
and 6 too early. Retaps beside the hang buffers missed their predictions by 24.8 ps one way to 19.6 ps the other,
as each new input loads its tap; the short pins' launching registers lie on 10 to 15 clock leaves each, shared
with other registers, so a later edge for them moves others too; and the early staging write clocks of column 3
cannot come later without taking hold from the write data that the vaults launch. Routed rounds that add cells to a
clean database stopped with 132 to 446 router markers that their later iterations never reduced on
quadrant-route-10 to -15, and the round after each, which took up the nets that the markers named, routed clean;
all seven rounds of quadrant-route-16 and -17 routed clean. With the quadrant's function checks on 8 cores, CI from a clean clone with an empty HOME passed all 7 steps in 18.5 minutes (1,111 s, at ab8aa11, while quadrant-signoff-17 and the own reports ran beside it), against an aim of 20; the quadrant's bench and mutants are still the longest step. After freeze an RTL change needs a reason from a report, a review or a failing test.
