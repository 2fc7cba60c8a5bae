# MENTON-VC

MENTON-VC is one quadrant of the vault controller on the logic die of a stacked DRAM. It takes read and write
requests from the link layer on a 256-bit FLIT bus, spreads them over eight vault partitions (`mvc_vault`,
hardened once and placed eight times), and returns responses as 128-bit FLITs, up to two per link clock cycle.
Each vault drives the TSV PHY of its DRAM vault through a DFI-style port with SEC-DED on both paths. The top
(`mvc_quadrant`) holds the distributor, the write pool, the response packer and 28 two-clock SRAMs. Three
asynchronous clocks (CLK_V 800 MHz, CLK_Q 1 GHz, CLK_R 100 MHz) and full scan. The kit is ASAP7, the flow is
the project's own Tcl on Yosys and OpenROAD.

<img src="runs/vault_route.png" width="150" alt="routed vault, cells coloured by unit">

The routed vault (run vault-route-1): write path at the south-west beside the pool pins, read path at the
south-east beside the DFI read pins, the read buffer above them, the request queue in the middle and the
scheduler and ring node at the north.

<img src="runs/quadrant_place.png" width="600" alt="placed quadrant: eight vaults in a row, the spine with SRAM rows and the centre logic">

The quadrant after global placement (run quadrant-place-2): the eight vaults in a row at the north edge, each
column's header and staging SRAMs below its vault, the pool SRAMs and the packer (blue) at the centre above
the link pins, the distributor (orange) west of it.

**Status: not signed off.** The vault is routed, streamed and run through `signoff` in full (SIGNOFF FAIL, five
checks, all listed below and in `signoff/pending`). The quadrant has reached its clock tree. No quadrant GDS
or full quadrant sign-off run exists yet.

## Targets against measured results

Figures name their run (records in `runs/`) and the commit that the run was made from. vault-route-1 and
vault-signoff-2 ran on the RTL and benches of 2c8de9e with the flow of this landing (4b57950). The following
commit changes the vault's RTL and bench, so these layouts are older than the RTL from then on.

| target | limit | measured | run, commit | state |
|---|---|---|---|---|
| vault bench, 9 runs | BENCH PASS | 9 of 9 pass (13 of 13 items) on 4b57950 and on the commit after 8551b55, whose bench adds an ECC sweep, read-buffer replacement, tRC, every ordered pair of queue entries, a DRAM image check and a miss-stream rate | vault-signoff-2 and the function run after 8551b55 | met |
| vault coverage, lines and branches | 90% | 99.3%, 98.7% | vault-signoff-2, 4b57950 | met |
| vault mutants | 26 of 30, 14 of 20 | 27 of 30 and 17 of 20 caught once the bench drives its resets a quarter period after an edge; on 4b57950 the check's own run without a mutant failed (a race in the bench's reset driver) | `signoff run --only lock,design,bench,mutants` on the commit after 8551b55 | met on the RTL that follows the layouts |
| vault gate-level bench | every run from every start state | every run fails at the first reset edge from random and all-ones start states (the bench checks the outputs before the registers take the reset) | vault-signoff-2, 4b57950 | open |
| read-buffer hit latency | at most 6 CLK_V cycles | 6 | vault-signoff-2, 4b57950 | met |
| burst bandwidth | 16 B per CLK_V cycle | 16 | vault-signoff-2, 4b57950 | met |
| quadrant response rate | 2.0 FLITs per CLK_Q cycle | 2.0 (hits and misses mixed) | quadrant bench workload, 94f7bdb | met |
| quadrant bench, 10 runs | BENCH PASS | 9 of 10 pass; one_vault fails (0.45 against its 0.54 floor), see `signoff/pending` | signoff bench, 4a6e25c | open |
| protocol models | no error | both pass, 5.8 M and 2.4 M states | make model, e61910b | met |
| vault cells | about 26,000 planned, ceiling 52,000 | 20,706 synthesized, 25,213 placed and routed | vault-signoff-2 | within ceiling |
| quadrant own cells | about 17,000 planned, ceiling 34,000 | 40,363 synthesized (11,702 flops), 51,470 placed | quadrant-cts-1 | over the plan and the ceiling, within 1.5 x ceiling |
| vault outline | 1:2, 58% start | core 55.5 x 111.2 um, die 57.7 x 113.4 um (6,540 um2), 57.5% at floorplan, 68.6% routed | vault-signoff-2 | met |
| quadrant outline | about 2.5:1, channels at most 12 um | die 545.6 x 209.5 um (2.6:1), 10.0 um channels | quadrant-cts-1 | met |
| vault setup, func, SS/TT/FF | 0 ps | +17.1 / +170.2 / +197.5 ps | vault-signoff-2 | met |
| vault hold, func, SS/TT/FF | 0 ps | +4.2 / +6.7 / +1.8 ps | vault-signoff-2 | met |
| vault setup, shift | 0 ps | +780 ps | vault-signoff-2 | met |
| vault hold, shift, SS/TT/FF | 0 ps | -15.4 / -10.2 / -9.2 ps, one scan input (`scan_in[3]`) | vault-signoff-2 | open |
| vault hold buffers | at most 8% of cell area | 5.4% (3,903 HB1xp67) | vault-route-1, `make report-physical` | met |
| vault SLVT share | at most 35% | 0.4% | vault-route-1, `make report-physical` | met |
| vault CLK_V insertion, SS | about 300 ps, at most 350 | 227 ps latest register (own script), 236 ps mean (sign-off figure) | vault-signoff-2, `make report-clock-vault` | met |
| vault CLK_V skew | at most 80 ps | 55.5 ps between register arrivals (own script); sign-off's `clock_skew_ns` figure reads 106 ps | vault-signoff-2 | open until the two agree |
| vault static IR drop | 0.5% | 0.24% (1.7 mV) at 5.74 mW | vault-signoff-2 | met |
| vault DRC, LVS, routing | clean | DRC clean (kit's stock markers aside), LVS and router clean | vault-signoff-2 | met |
| vault equivalence, crossings, structure | pass | pass (141 crossings, all listed) | vault-signoff-2 | met |
| vault against its RTL | pass | 110 of 5,853 registers differ from the RTL as read by slang (`u_queue.pool_q` and others), while the netlist equals its synthesis | vault-signoff-2 | open |
| vault port buffers | a buffer at each switching port | 51 ports meet logic directly | vault-signoff-2 | open (the flow now buffers every port) |
| vault scan shift and four-state reset | every chain shifts, no unknown control output | 4 chains of 1,472 shift; no unknown output in 4,000 cycles | `make gatesim-scan-vault gatesim-reset-vault` on vault-route-1 | met |
| quadrant setup after the tree, SS | 0 ps | CLK_V +7.1 ps, CLK_Q -136.1 ps (an inferred clock gate's enable) | quadrant-cts-1 | open |
| quadrant CLK_V and CLK_Q trees | 600 / 100 ps, 350 / 80 ps | CLK_V aimed at 506 ps, CLK_Q at 346 ps; SRAM clock leads -15 to 106 ps against 30 to 50 | quadrant-cts-1 | open |
| setup and hold, both modes, flat, SS/TT/FF | 0 ps | not run on a routed quadrant | | open |
| quadrant hold buffers, SLVT, IR, DRC, LVS | 10%, 35%, 2.5%, clean | not run | | open |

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
| `make report-physical`, `report-clock`, `report-flat` | hold-buffer and SLVT share, utilization, clock trees, flat timing; `make report-bad` shows each failing on a bad input |
| `make gatesim-scan-LEVEL`, `gatesim-reset-LEVEL` | scan shift and four-state reset simulations; `make gatesim-bad` shows each failing on a bad input |
| `make signoff` | both levels to GDS, `signoff run` on each, then the gate-level and physical reports on the final netlists |

`build/` may be a link to a cache folder. Stages rerun when the content of their inputs changes.
`FREEZE_BLOCKS=1` builds the quadrant on the vault's views as they stand, without remaking them.

## Open items

Listed in `signoff/pending`. Beyond those: the quadrant's routing, GDS and sign-off, its CLK_Q gating checks
and SRAM clock leads, flat timing on routed netlists, the vault's next run on the five-entry miss FIFO with
port buffers and shift hold repair at the scan inputs, and RTL freeze.
