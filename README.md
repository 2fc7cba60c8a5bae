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

<img src="runs/quadrant_route.png" width="600" alt="routed quadrant (quadrant-route-21): eight vaults in a row, the SRAM band with the pool at its centre, the packer and distributor below">

The routed quadrant (run quadrant-route-21, the same picture as quadrant-route-20, since its last round changes
masters alone): the eight vaults in a row at the north edge, each column's header and staging SRAMs below its vault
with the write pool's four SRAMs between columns 3 and 4, the packer (blue) below them above the link pins, the
distributor (orange) west of it and the link port (green) at the south edge.

**Status: RTL freeze at 6426790; the vault's RTL changed after it at 0dd1f13 to mend three faults that
simulation found. The vault is signed off (vault-signoff-11). The quadrant's layout on the repaired vault,
quadrant-route-21, meets CLK_V skew, CLK_Q insertion and flat hold in the project's own reports, holds review case
R10 for 8, 7 and 6 vaults of 8 at SS, TT and FF (4 at FF on the layout before the repair), and quadrant-signoff-21
reads SIGNOFF PASS with 29 checks on it.
R10 at TT and FF (vault 7 at both, vault 6 at FF) and the SRAM clock lead (11 of 56 pins outside 30 to 50 ps) stay
open, so the design is not yet signed off.**
The vault's faults were a vault stopped in mid-wake with its DRAM out of self-refresh, a request taken at the SRE
edge, and a read-buffer hit that reported the installing block's corrected flag; each has a test in the benches that
fails before the repair (runs/vault-repair.rst). The first quadrant layout on the repaired vault, quadrant-route-18,
lacked the routed rounds that aim clock pins, and its hold repair held `rst_r_n` to the top's own CLK_R mean where
flat timing counts from the mean over every register, about 74 ps earlier at SS. The routed hold repair now holds
every input port to the mean that flat timing counts from (f9dece2), and routed rounds 20 to 24 aim the clock pins
from tables measured on quadrant-route-18 to -20 (runs/clock-repair.rst, runs/vault-feeds.rst). Rounds 6 to 19,
measured on the layouts before the repair, stay in `flow/quadrant/eco.tcl` and run from `flow/flow.mk` at dff1d10
only. The mutants of both benches pass (vault 96.7% and 85%, quadrant 90% and 95%).

## Targets against measured results

Figures name their run (records in `runs/`) and the commit that the run was made from. vault-route-7 ran on
the RTL of 0dd1f13 with the vault flow as it stands. quadrant-route-21 is quadrant-route-19 (vault-route-7's
views, routed rounds 1 to 5 at f9dece2 and 20 to 22 at 9ade8f2) with routed round 23 at 2866561 (quadrant-route-20)
and routed round 24 at bf9a2d8, all with 11 threads (`FLOW_THREADS=11`) but round 23 with 4. The own clock and
functional flat reports on quadrant-route-21 read quadrant-signoff-21's netlist and parasitics, and the flow's final
netlist and extraction gave the same figures to the tenth of a picosecond; its shift flat and packer reports read
the flow's. Figures in brackets that name an earlier run come from earlier layouts:
quadrant-route-17 and before on the vault before the repair, quadrant-route-18 on the repaired vault without
rounds 20 to 24, quadrant-route-20 without round 24. Rows that name quadrant-route-4 come from the layout before freeze.

| target | limit | measured | run, commit | state |
|---|---|---|---|---|
| vault sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed, on the repaired RTL, and again with the same figures in vault-signoff-11 at f0a9b32 (vault-signoff-8 and -9 on vault-route-6 passed before the repair) | vault-signoff-10 on vault-route-7, 0dd1f13 | met |
| vault bench, 10 runs | BENCH PASS | 14 of 14 items, with the sleep rules of the repaired interface and the hit-meets-install sweep | vault-signoff-10, 0dd1f13 | met |
| vault coverage, lines and branches | 90% | 99.3% (898 of 904), 98.8% (403 of 408) | vault-signoff-10, 0dd1f13 | met |
| vault mutants | 85% and 70% | 29 of 30 (96.7%) and 17 of 20 (85%), 1 proved equivalent; survivors 13 and 99 change no outcome that the specification defines, 95 and 103 are equivalent (runs/mutants.rst) | vault-signoff-10, 0dd1f13 | met, survivors argued |
| vault gate-level bench | every run from every start state | 20 of 20 items pass | vault-signoff-10 | met |
| vault against its RTL | pass | 6 of 6 items; 325 of 325 outputs and 6,810 of 6,828 registers proved, the other 18 with no difference in 64 random runs of 20,000 cycles | vault-signoff-10 | met |
| read-buffer hit latency | at most 6 CLK_V cycles | 6 | vault-signoff-10 | met |
| burst bandwidth | 16 B per CLK_V cycle | 16 | vault-signoff-10 | met |
| quadrant response rate | 2.0 FLITs per CLK_Q cycle | 2.0 (hits and misses mixed) | quadrant bench workload, 94f7bdb | met |
| quadrant bench | BENCH PASS | 15 of 15 items, one_vault at 0.595 FLITs per CLK_Q cycle against its 0.54 floor, with the re-sleep in the wake and the hit-meets-install sweep | quadrant-signoff-21, bf9a2d8 | met |
| quadrant coverage, lines and branches | 90% | 99.3% (1,468 of 1,478) and 98.9% (631 of 638) | quadrant-signoff-21 | met |
| quadrant mutants | 85% and 70% | 27 of 30 (90%) and 19 of 20 (95%); survivors 3, 13, 22 and 107 change no outcome at the ports (runs/mutants.rst) | quadrant-signoff-21, bf9a2d8 | met, survivors listed |
| protocol models | no error | both pass, 5.8 M and 2.4 M states | make model, e61910b | met |
| vault cells | about 26,000 planned, ceiling 52,000 | 24,467 synthesized, 22,641 at sign-off (buffers and ties aside), 32,057 placed and routed | vault-signoff-10, vault-route-7 | within ceiling |
| quadrant own cells | about 17,000 planned, ceiling 34,000 | 38,782 synthesized, 66,938 after the routed rounds; 36,131 at sign-off, buffers and ties aside (at most 51,000) | quadrant-route-21, quadrant-signoff-21 | over the plan, within sign-off's ceiling |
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
| quadrant sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed (quadrant-signoff-20 on quadrant-route-20, quadrant-signoff-18 on quadrant-route-18 and earlier runs on the vault before the repair passed too) | quadrant-signoff-21 on quadrant-route-21, bf9a2d8 | met |
| quadrant setup and hold | 0 ps | sign-off, with the vault's views: func setup +10.5 ps (SS), hold +6.2 / +5.0 / +5.0 ps (SS/TT/FF); shift output setup +107.6 ps (SS), hold +8.3 / +5.0 / +5.0 ps; the flow's final report: setup CLK_V +60.9, CLK_Q +10.5 ps, hold CLK_V +5.0, CLK_Q +5.0, CLK_R +7.4 ps | quadrant-signoff-21, quadrant-route-21 | met |
| quadrant global and detailed routing | no overflow, no violations | 0 overflow; 0 router violations after detailed routing; routed rounds 1 and 2 stopped with 952 and 501 markers on the nets before, and rounds 3 to 5 and 20 to 22 ended clean (rounds 23 and 24 change masters alone); sign-off's routing check passes | quadrant-route-21, quadrant-signoff-21 | met |
| quadrant static IR drop (R11) | 2.5% per rail at the top | VSS 2.16% (15.1 mV) and VDD 1.85% (13.0 mV) at 253.3 mW with the bumps as sources, both worst at column 7's header SRAM (549.95, 82.1 and 82.8 um). Sign-off loads each SRAM with its Liberty's clock power, so the figure is an estimate | quadrant-signoff-21 | met |
| quadrant hold-buffer share | 10% of cell area | 7.72% (740.8 of 9,599.7 um2; 7.47% on quadrant-route-18, 8.22% on quadrant-route-17) | quadrant-route-21, `make report-physical` | met |
| quadrant SLVT share | 35% of cells | 2.1% (1,429 of 66,938) | quadrant-route-21, `make report-physical` | met |
| quadrant CLK_V tree | 600 ps insertion, 100 ps skew | 470.8 to 569.5 ps over 53,231 registers, skew 98.7 ps (own report, SS, flat), from vault 2's earliest register to the top's latest (quadrant-route-20: 96.4; quadrant-route-19: 102.1; quadrant-route-18: 115.2; quadrant-route-17: 97.8) | quadrant-route-21, `make report-clock-quadrant` | met |
| quadrant CLK_Q tree | 350 ps insertion, 80 ps skew | 284.1 to 341.5 ps over 10,761 registers, skew 57.3 ps (quadrant-route-18: 283.8 to 361.8 ps, skew 77.9; quadrant-route-17: 265.7 to 337.6 ps, skew 72.0) | quadrant-route-21, `make report-clock-quadrant` | met |
| SRAM clock lead | 30 to 50 ps ahead of the launching flops | 10.8 to 87.7 ps ahead of the mean of each pin's launching registers, 11 of 56 pins outside 30 to 50: 5 short (column 3's header read clock, column 4's second and column 6's first staging write clocks, column 7's staging read clocks) and 6 long (column 1's staging read clocks, column 4's header write clock, the pool's first SRAM's clocks and its second's write clock) (quadrant-route-18: 16 outside; quadrant-route-17: 12) | quadrant-route-21, `make report-clock-quadrant` | open, fewer than before |
| port-register spread (R10) | 15 ps from the top's mean CLK_V arrival | SS: 8 of 8 vaults within 15 ps (the farthest 14.8 ps, vault 3); TT: 7 of 8 (vault 7 at 18.6 ps); FF: 6 of 8 (vaults 0 to 5, the farthest 14.6 ps; vault 6 at 19.3, vault 7 at 25.9 ps). quadrant-route-20 read 8, 7 and 3, quadrant-route-17 8, 7 and 4, quadrant-route-18 1, 4 and 2 | own flat report on quadrant-route-21, `make report-flat` | open at TT and FF |
| flat timing, func, SS/TT/FF | 0 ps | setup CLK_Q +10.5, CLK_V +8.2 ps (SS); hold CLK_Q +6.2 / +5.0 / +5.0, CLK_V +11.2 / +11.2 / +3.4, CLK_R +11.3 / +8.0 / +7.1 ps, the CLK_R worst at the ring node's error counter (quadrant-route-18: CLK_R -6.2 / -9.0 / -7.4 ps from `rst_r_n`) | own flat report on quadrant-route-21 | met |
| flat timing, shift, SS/TT/FF | 0 ps | setup +107.2 ps (SS), hold +13.1 / +8.8 / +5.0 ps | own flat report on quadrant-route-21 | met |
| packer select slack, SS (R12) | 0 ps | +12.2 ps, 0 of 368 select endpoints failing; the worst CLK_Q path (+10.5 ps) lies in the packer's error source | quadrant-route-21, `make report-packer` | met |
| quadrant crossings, equivalence, RTL match | pass | crossings 15 of 15 (333 crossings), equiv 6 of 6, rtl 7 of 7 (12 of 11,736 registers' next states rest on 64 random runs of 20,000 cycles) | quadrant-signoff-21 | met |
| quadrant scan shift and four-state reset | every chain shifts, no unknown control output | 8 chains of 8,249 to 8,318 cycles shift their pattern with the traced length and polarity; no unknown control output in 799 CLK_V cycles after reset | quadrant-signoff-21's final netlist with vault-signoff-11's, `make gatesim-scan-quadrant gatesim-reset-quadrant` | met |
| quadrant hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | LEF, Liberty at SS, TT and FF (one session each), GDS, netlist and SPEF of the flow's stages; SDC in `constraints/` | quadrant-route-21 | met |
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
| `make vault-views` | the vault's hand-off views: LEF, Liberty at SS, TT and FF (one corner a session), GDS, and each clock's register count and mean latency at SS and FF, which the quadrant's routed hold repair reads |
| `make LEVEL-check`, `make check-targets` | the placement check and the floorplan and scan target check |
| `make early` | `signoff run --early` on both levels |
| `make report-physical`, `report-clock`, `report-flat`, `report-packer` | hold-buffer and SLVT share, utilization, clock trees, flat timing, the packer select by path group; `make report-bad` shows each failing on a bad input |
| `make gatesim-scan-LEVEL`, `gatesim-reset-LEVEL` | scan shift and four-state reset simulations; `make gatesim-bad` shows each failing on a bad input |
| `make signoff` | both levels to GDS, `signoff run` on each, then the gate-level and physical reports on the final netlists |

`build/` may be a link to a cache folder. Stages rerun when the content of their inputs changes.
`FREEZE_BLOCKS=1` builds the quadrant on the vault's views as they stand, without remaking them.

## Open items

Listed in `signoff/pending`, from the project's own reports on quadrant-route-21: review case R10 at TT and FF
(8 of 8 vaults within 15 ps of the top's mean at SS, 7 at TT and 6 at FF, against 8, 7 and 4 on quadrant-route-17;
vault 7 at 18.6 ps at TT, vaults 6 and 7 at 19.3 and 25.9 ps at FF) and the SRAM clock lead (11 of 56 pins outside
30 to 50 ps, one fewer than on quadrant-route-17). Each vault's earliest register must stay within CLK_V's 100 ps
skew of the top's latest, which leaves vaults 6 and 7 3.6 and 4.0 ps of room at SS, and a faster cell on a vault's
clock feed moves its pin about 3.5 times as far at SS as at FF, so the 4.3 and 10.9 ps that they miss at FF would
take about 15 and 38 ps at SS; their clock path is mostly wire, which does not speed up at FF as cells do.
The SRAM retap round predicts each pin from the report's lead and its own change, and a new input loads its
tap: round 20 joined two upsized hang buffers to a delay line that the latest CLK_V sinks share, which round 23 then
had to take back. The routed hold repair reads the vault's registers through their mean latency at each clock, a
figure of the vault's views; the session that aims vault pins reads a vault's reset input through the view, which
read setup from the CLK_V reset synchronizer into vault 6 47 ps better than flat timing in a trial
(runs/clock-repair.rst), so the flat report is the check there. Routed rounds that add many cells to a clean
database stop with router markers that their later iterations do not reduce (952 and 501 in rounds 1 and 2 of
quadrant-route-19), and the round after each routes clean. `.ci/run` passed from a clean clone with an empty
HOME at 99a813d (7 of 7 steps, about 25 minutes); the flow's routed rounds are outside its steps. After freeze an RTL change needs a reason
from a report, a review or a failing test.
