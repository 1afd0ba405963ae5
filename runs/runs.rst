.. ============================================================================
.. runs.rst   Table of the layout runs of bbrx
.. ============================================================================

==========
BBRX Runs
==========

1. Runs
=======

The table lists every layout run of the synthesized netlist. Timing is
taken in the full mode at the last stage reached. Up to placement it is setup
at the slow corner with ideal clocks and wires estimated from the placement,
and overflow is that of a trial global route which is not kept. After the
clock tree it has propagated clocks, with wires from the global routes or,
for routed runs, extracted as the final report reads them, and hold is the
worst of both corners. Runs P1
to P1b placed the four-correlator netlist of the first synthesis, runs L1 to
L17 the two-correlator netlist, and the runs from L18 on the four-correlator
netlist of the second review's rows. Utilization is the plan's: cells with taps and
buffers, and the macros, over the core.

=====  =================  =========================  ========  ========  =======  ========  =======  ===========
Run    Core (um)          Stage reached              WNS (ps)  TNS (ps)  Hold     Overflow  DRC      Utilization
=====  =================  =========================  ========  ========  =======  ========  =======  ===========
P1     210.0 x 165.0      global placement, stopped  not run   not run   not run  not run   not run  82.5 % [1]
P1a    210.0 x 165.0      detailed placement [2]     -20.18    -26.58    not run  0         not run  80.6 %
P1b    268.5 x 211.4      detailed placement [2]     -32.39    -72.12    not run  0         not run  49.3 %
L1     265.68 x 209.25    global route               +10.8     0         -18.4    0         not run  50.5 %
L2a    265.68 x 209.25    clock tree, stopped [3]    not run   not run   not run  not run   not run  not run
L2     265.68 x 209.25    global route               +20.8     0         -15.2    0         not run  50.5 %
L3     265.68 x 209.25    clock tree, stopped [4]    not run   not run   not run  not run   not run  not run
L4     265.68 x 209.25    global route               +9.2      0         -4.0     0         not run  50.2 %
L5     261.738 x 206.280  detailed route [5]         +0.02     0         +5.0     0         223      51.8 %
L6     261.738 x 206.280  GDS                        +25.4     0         -19.8    0         0        51.8 %
L7     261.738 x 206.280  GDS                        +25.4     0         -20.0    0         0        51.8 %
L8     261.738 x 206.280  GDS                        +11.0     0         -1.8     0         0        51.6 %
L9     261.738 x 206.280  GDS                        -28.4     -53.5     +5.1     0         0        51.9 %
L10    261.738 x 206.280  GDS                        +3.0      0         +4.8     0         0        51.8 %
L11    261.738 x 206.280  GDS, ECO                   +8.1      0         +5.2     0         0        52.1 %
L12    261.738 x 206.280  GDS, ECO                   +6.1      0         +5.0     0         0        52.3 %
L13    263.142 x 207.360  GDS, ECO                   +5.8      0         +5.2     0 [6]     0        51.7 %
L14    263.142 x 207.360  GDS, ECO                   +2.9      0         +6.3     1 [6]     0        51.8 %
L15    263.142 x 207.360  GDS, ECO                   +16.8     0         +6.2     0 [6]     0        51.9 %
L16    263.142 x 207.360  ECO, stopped [7]           +13.1     0         +5.0     0 [6]     0        51.8 %
L17    263.142 x 207.360  GDS, ECO                   +3.2      0         +6.7     0 [6]     0        53.3 %
L18    263.142 x 207.360  ECO, stopped [7]           +10.0     0         +10.0    0 [6]     0        54.3 %
L19    270.054 x 213.300  GDS, ECO                   +6.6      0         +8.8     0 [6]     0        51.7 %
L20    270.054 x 213.300  GDS, ECO                   -9.5      not kept  +8.6     0 [6]     0        51.8 %
L21    270.054 x 213.300  GDS, ECO                   -2.9      -3.3      +1.1     0 [6]     0        51.7 %
L22    270.054 x 213.300  GDS, ECO                   -0.1      -0.1      +6.6     0 [6]     0        51.7 %
L23    270.054 x 213.300  GDS, ECO                   +4.3      0         +6.1     0 [6]     0        51.7 %
L24    270.054 x 213.300  GDS, ECO                   +13.8     0         +3.0     0 [6]     0        51.7 %
L25    270.054 x 213.300  GDS, ECO                   not kept  not kept  +5.7     0 [6]     0        51.7 %
L26    270.054 x 213.300  GDS, ECO                   +11.4     0         +5.7     0 [6]     0        51.7 %
L27    270.054 x 213.300  GDS, ECO                   +7.1      0         +6.6     0 [6]     0        51.7 %
L28    270.054 x 213.300  GDS, ECO [8]               +7.1      0         +6.6     0 [6]     0        51.7 %
L29    263.142 x 207.360  GDS, ECO                   +16.4     0         +8.8     0 [6]     0        51.4 %
L30    263.142 x 207.360  final report, ECO [9]      +10.0     0         +7.8     0 [6]     0        51.1 %
L31    263.142 x 207.360  GDS, ECO [10]              +16.4     0         +8.8     0 [6]     0        51.4 %
E1     263.142 x 207.360  GDS, functional ECO [11]   +8.0      0         +8.5     0 [6]     0        52.4 %
E2     263.142 x 207.360  GDS, functional ECO [12]   +12.8     0         +7.5     0 [6]     0        52.0 %
E3     263.142 x 207.360  GDS, functional ECO [13]   not run   not run   not run  0 [6]     not run  52.0 %
E4     263.142 x 207.360  GDS, functional ECO [14]   +10.7     0         +8.4     0 [6]     0        52.0 %
E5     263.142 x 207.360  GDS, functional ECO [15]   not run   not run   not run  0 [6]     not run  52.0 %
E6     263.142 x 207.360  GDS, functional ECO [15]   not run   not run   not run  0 [6]     not run  52.0 %
E7     263.142 x 207.360  GDS, functional ECO [16]   not run   not run   not run  0 [6]     not run  52.003 %
E8     263.142 x 207.360  GDS, functional ECO [16]   +11.2     0         +8.8     0 [6]     not run  51.99 %
Q1     263.142 x 207.360  GDS [17]                   +10.9     0         +5.6     0 [6]     not run  52.4 %
Q2     263.142 x 207.360  GDS [18]                   +9.4      0         +4.5     0 [6]     0        51.7 %
Q3     263.142 x 207.360  GDS [19]                   +11.5     0         +7.0     0 [6]     0        51.6 %
Q4     263.142 x 207.360  GDS [20]                   +11.5     0         +7.0     0 [6]     0        51.6 %
=====  =================  =========================  ========  ========  =======  ========  =======  ===========

[1] The placer's figure for the cells over the free core, as the run
stopped before a DEF was written.

[2] With the chain limit raised from 600 to 800, which the specification
does not allow. The record of the first placement gives the cause.

[3] The trees were built from the mux outputs alone, which left the clock
gates of the correlator windows without a tree. The record of the clock
tree runs gives the cause.

[4] Stopped after the tree, which ended 45 ps later than L4's.

[5] The final report stopped on shorts at the regfile pins, so timing is that
of global routing. The record of the runs to GDS gives the cause.

[6] The column gives the gcell edges left short of tracks after global
routing. Runs L13 to L27 ended it with 1, 35, 2, 1, 2, 5, 2, 7, 8, 8, 8, 8, 8,
8 and 8 tracks of overflow on as many edges (34 for L14), of which only one of L14
was short, and runs L28 to L31 with 8, 1, 4 and 1; detailed routing then ended with no marker in each. From L18 on,
hold is that of the ECO stage before its new wires are extracted.

[7] Stopped after the ECO stage, so timing is that of the ECO stage at SS
and FF before its new wires are extracted.

[8] The flow of L27 run again by ``make signoff`` on a clean clone of commit
``6665926`` with an empty build folder, after the machine that held L27 was
replaced. Its ECO stage and final report gave the same figures as L27's.

[9] Synthesis and outline of L29, with the fractional-drive cells also open
to the layout's repair. Run beside L29 and stopped after the final report.

[10] The flow of L29 run again by ``make signoff`` on a clean clone of
commit ``2dd7cd2`` with an empty build folder (sign-off run full13), after
the machine that held L29 was replaced. Its ECO stage and final report gave
L29's figures (read enables 14.8 and 15.0 ps of setup and 9.7 and 8.8 ps of
hold, final setup +16.41 ps).

[11] Release 1.1's gain control patch applied to L31's routed database by
the functional ECO stage (``make eco-layout``). Its incremental global
route left 5 gcell edges over their adjusted capacity, each with free
tracks.

[12] The second, smaller version of the gain control patch on L31's routed
database. Its whole sign-off run eco1 failed clocks and electrical; the
figures are sign-off's (full mode, SS setup and the worst hold).

[13] E2 with the copied cones on the input buffers and slew repaired again
after hold repair. It was superseded by E4 before a sign-off run.

[14] E3 with clock leaf groups of 16. Its whole sign-off run eco2 failed
clocks alone.

[15] E5 moves each clock leaf buffer to the centre of its registers after
placement, and E6 forms the leaf groups again at the registers' placed
centres. Neither has had a sign-off run.

[16] E7 also splits a leaf group that spans more than 40 um, which left no
register more than 26.5 um from its leaf buffer, but its 37 leaves of the
tree's cells took utilization over 52%. E8 gives the new leaves BUFx6f:
32 leaves, none more than 28.1 um from its farthest register, at 51.99%.
A partial sign-off run passed its clocks, electrical, slack, frozen,
placement and routing checks; the figures are sign-off's. The whole
sign-off run eco3 then passed on E8, and the release runs r11a, r12, r13
and r14 built E8 again on clean clones (r12 stopped in the ECO stage, r13
was cut off when its machine was replaced); r14 is release 1.1
(``eco_stage``, sections 7.5 and 8).

[17] Release 2.0's RTL (commit ``3a662d8``: the macro clock gates and the
correlator windows stopped from frame sync), built from the RTL on release
1.1's outline and pins with the macro gates in the place of the leaf
copies. Its utilization missed the specification's 52%.

[18] Q1 with the hold buffers HB1xp67 to HB4xp67 open to repair (commit
``a5b4f12``). Sign-off run q2a (``--record``, commit ``700174a``) passed
27 checks and failed crossings on the three fields of ``AGC_STEP``, which
the folded configuration had not listed; run q2b on commit ``e639de3`` is
the whole run with them listed (README, section 3.3).

[19] The mended RTL of commit ``7715699`` built afresh. Run q3a failed
electrical on nine hold buffers over the slew limit (``rtl_faults``).

[20] Q3 with the ECO stage's slew repair (commit ``0dba34c``), signed off
in run q4b on commit ``75ae758``, and built again with the same DEF by
release run r20 on commit ``d4e661a`` (``release_2_0``).

The records are these.

======================  ======================================================
Record                  Runs
======================  ======================================================
place_first_netlist     P1, P1a and P1b: first placement of the full netlist
clock_trees             L1 to L4: building the four trees to one insertion
route_to_gds            L5 to L10: routing on the first outline, GDS
routed_eco              L11: the current netlist, ECO on the routed design
scan_outputs            L12: every scan output buffered; placed timing
outline                 L13: the outline derived from the routed area
power_grid              L14 and L15: the grid for the drop at the M8 crossings
floorplan_regions       L16: macro regions from the units' synthesized areas
dual_carrier_gains      L17: the pilot polarity and the dual-carrier weights
outline                 L18 and L19: the outline drawn again for the review rows
read_enable             L20 to L27: the deinterleaver read enables
signoff_full11          L28: the final layout rebuilt from a clean clone
die_area                L29 and L30: the final RTL on the freeze outline
signoff_full13          L31: the final layout rebuilt from a clean clone,
                        signed off
views                   the hand-off views of L31 and their checks
eco_stage               E1 to E8: the gain control change of release 1.1 as
                        an ECO, its sign-off runs and its release runs
power_baseline          E8 rebuilt by make release-1.1: power at both rates
power_release_2_0       Q1 and Q2: release 2.0's power at both rates
rtl_faults              Q3 and Q4: three RTL faults mended, signed off
release_2_0             Q4 rebuilt on a clean clone, release run r20
======================  ======================================================

