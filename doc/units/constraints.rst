===========================
Constraints and synthesis
===========================

The reorder engine is timed in three modes, functional (``func``), scan shift
(``shift``) and scan capture (``capture``), at the SS corner for setup and at
the FF corner for hold. The constraints are in ``constraints/func.sdc``,
``constraints/shift.sdc`` and ``constraints/capture.sdc``.
They are written in ps and fF, and each file sets these command units itself,
because the macros' Liberty is in ns and pF and the first library read would
otherwise set the units. The constraints name only ports and library cells, so
they read the same on the synthesized netlist and on every later layout.

1. Clocks
=========

The block has three clocks, all asynchronous to each other. Each is created on
its own port, and the clock mux at each domain root selects between them by
case analysis. The following table gives the clocks of each mode.

=========== ======== ========== =========== ========== ==================================
Clock       Mode     Period     Setup unc.  Hold unc.  Registers reached
=========== ======== ========== =========== ========== ==================================
clk         func     900 ps     27 ps       10 ps      every core register and macro
ring_clk    func     5000 ps    27 ps       10 ps      the ring node and its side of the
                                                       crossing
scan_clk    shift,   10000 ps   27 ps       10 ps      every register, through both
            capture                                    clock muxes
=========== ======== ========== =========== ========== ==================================

Latency is left to the clock tree. No generated clock is defined, because a
clock mux under case analysis passes one clock and a clock gate keeps the
clock of its source.

2. Modes
========

The reset inputs are never held by case analysis, so every mode times them.
Each mode is set by case analysis on the two test inputs, as the following
table shows.

=========== ========== ========= =================================================
Mode        test_mode  scan_en   Effect
=========== ========== ========= =================================================
func        0          0         functional clocks, reset synchronizers in use,
                                 scan flops load their functional data
shift       1          1         scan_clk in both domains, reset synchronizers
                                 bypassed, scan flops load from their scan input
capture     1          0         scan_clk in both domains, reset synchronizers
                                 bypassed, scan flops load their functional data
=========== ========== ========= =================================================

3. Port budgets
===============

Port delays count from the mean clock arrival at the registers. Each file
takes the clock words from the sign-off procedure ``at_mean_arrival`` once the
clocks, case analysis and loads are set. That gives ``-clock`` alone before
the clock tree is built and adds the reference pin after it. Every budget has
a minimum of 0, so the hold check at each port stays in force.

The internal budget is what remains for the block's own logic between a port
and its first or last register. It is the period less the setup uncertainty
and the port delay, before the 5% late derate. The following table derives it
for the functional mode.

================== ===================================== ========== ========= ==========
Interface          Ports                                 Clock      Port      Internal
                                                                    delay     budget
================== ===================================== ========== ========= ==========
ingress            in_valid, in_data, in_ready           clk        360 ps    513 ps
RX_DELIV update    upd_valid, upd_data, upd_ready        clk        405 ps    468 ps
delivery           dlv_valid, dlv_data, dlv_ready        clk        405 ps    468 ps
release            rel_valid, rel_data, rel_ready        clk        495 ps    378 ps
ring in            ring_in_valid, ring_in_data           ring_clk   2500 ps   2473 ps
ring out           ring_out_valid, ring_out_data         ring_clk   2500 ps   2473 ps
scan               scan_in, scan_out                     clk        360 ps    513 ps
================== ===================================== ========== ========= ==========

For example, the release stream has 900 - 27 - 495 = 378 ps from the clock
pin of its output register to ``rel_data``. It is the tightest of the streams
because the buffer manager sits beyond the packet engine. The scan ports carry
no data in functional mode, but they are timed all the same with 40% of the
period each way, so no port is left without a delay and no false path is
needed.

In scan shift every port flop is clocked by ``scan_clk``, so the streams and
the ring keep the budgets above against that clock. The scan ports get 4000 ps
(40% of the shift period) each way, for the chip's scan pins and their wiring,
which leaves 10000 - 27 - 4000 = 5973 ps inside the block.

3.1 Budgets in the sign-off configuration
-----------------------------------------

The locked limits give the functional budgets of the streams and the ring.
The sign-off configuration gives the rest, so that it states the budgets of
the constraints for every port in every mode. Its catch-all entry binds
every port first with 360 ps each way, the BUFx2 driver and the 4 fF load.
The entries after it can only tighten that, as the following table gives.

================================= ======== ============== ========================
Ports                             Mode     Budget         Reason
================================= ======== ============== ========================
every port                        all      360 ps         catch-all, driver, load
``in_*``                          shift    360 ps         port flops shift
``upd_*``, ``dlv_*``              shift    405 ps         port flops shift
``rel_*``                         shift    495 ps         port flops shift
``ring_in_*``, ``ring_out_*``     shift    2500 ps        port flops shift
``scan_in*``, ``scan_out*``       shift    4000 ps        chip's scan pins
``in_*``                          capture  360 ps         forced and strobed
``upd_*``, ``dlv_*``              capture  405 ps         forced and strobed
``rel_*``                         capture  495 ps         forced and strobed
``ring_in_*``, ``ring_out_*``     capture  2500 ps        forced and strobed
``scan_in*``, ``scan_out*``       capture  4000 ps        shift budget kept
``rst_n``, ``ring_rst_n``         all      no port delay  asynchronous, bounded by
                                                          set_max_delay
``test_mode``, ``scan_en``        all      no port delay  held by case analysis
``scan_clk``                      func     no port delay  deselected by the muxes
================================= ======== ============== ========================

In functional mode the scan ports keep the catch-all 360 ps, which is the
budget of the constraints. Sign-off run S9 passed every check with this
configuration on layout run 19, capture included (section 7.3).

The constraints place the budgets at a reference register's clock arrival
through the sign-off command's procedures, which chip integration does not
have. The hand-off views therefore carry a copy of each mode at each corner
with the delays as numbers (the integration notes, section Constraints of
chapter Hand-off).

4. Derates, drive and load
==========================

The three macros have only a typical Liberty view, which also serves the SS
and FF corners, so they carry twice the derate of the standard cells. The
derates of the following table apply in every mode.

====================================== =========== ===========
Objects                                Early       Late
====================================== =========== ===========
cell delays                            0.95        1.05
net delays                             0.95        1.05
fakeram_256x64, fakeregfile_128x64,    0.90        1.10
fakeram7_256x32 cell delays
====================================== =========== ===========

Every input, clocks included, is driven by a ``BUFx2_ASAP7_75t_L`` and every
output drives 4 fF. These stand for the port cells of the packet engine, the
ring neighbours and the chip's scan pins, and for the short wire across the
block edge.

5. Exceptions
=============

No clock groups and no false path of a whole path are used, so every crossing
and every asynchronous input keeps a bound. Every exception of the three
files is listed in the following table with its reason.

======================================== ======= ==========================================
Exception                                Mode    Reason
======================================== ======= ==========================================
case analysis on test_mode and scan_en   all     selects the mode (section 2)
set_max_delay 900 from rst_n and 5000    func    the resets assert asynchronously and are
from ring_rst_n, -ignore_clock_latency           released through two-flop synchronizers,
                                                 so a bound of one period of their own
                                                 domain replaces the clocked check
set_false_path -hold from rst_n and      func    as above
ring_rst_n
set_max_delay 10000 from rst_n and       shift   the synchronizers are bypassed and both
ring_rst_n, -ignore_clock_latency                resets stay high while the chains shift
set_false_path -hold from rst_n and      shift   as above
ring_rst_n
set_max_delay 10000 from rst_n and       capture the synchronizers are bypassed and the
ring_rst_n, -ignore_clock_latency                tester holds both resets high from the
                                                 last shift through the capture pulse
set_false_path -hold from rst_n and      capture as above
ring_rst_n
set_max_delay 900 between clk and        func    the domains meet only in the register
ring_clk, both ways,                             access handshake, whose synchronized
-ignore_clock_latency                            request and acknowledge need the held
                                                 address and data settled within one core
                                                 period
set_false_path -hold between clk and     func    as above
ring_clk, both ways
======================================== ======= ==========================================

The crossing bound also covers scan chains that pass from one domain to the
other, since their scan data pins are timed in functional mode too. In shift
and capture both domains are on ``scan_clk`` and such paths are timed in
full. Capture has no exception on the crossings (section 7).

The reset bound covers the path from ``rst_n`` through the clear of the
reset synchronizer to the output valids and ``in_ready``, which are gated by
the synchronized reset so that they fall at once on assert. In functional mode
that path has 900 - 405 = 495 ps to ``dlv_valid`` and ``upd_valid``.

6. Synthesis
============

Synthesis reads the RTL with ``NUM_WALKERS`` as a parameter of the top, the
functional constraints and the SS Liberty views, and writes a flat netlist.
``make synth NUM_WALKERS=N`` runs it, and the equivalence check then proves
that netlist equal to the RTL, with the macros compared at their pins.
Sections 3 and 5 of the Tools document give the make targets and the files
that they write. The following table gives the settings of synthesis and their
reasons.

================================= ==========================================================
Setting                           Reason
================================= ==========================================================
LVT and SLVT at SS, macros last   setup is closed at the slow corner, and the standard
                                  cells' Liberty (ps) must be read before the macros' (ns)
flops and clock gates in LVT      the SLVT sequential library is not read
no RVT                            LVT meets the clock where SLVT is not needed
SLVT by leakage price             an SLVT cell is priced above its LVT twin, so SLVT goes
                                  only where slack needs it (section 6.2)
fractional drives barred          the platform bars them to ease congestion
DFFHQx4 and DFFLQx4 barred        they have no scan twin, and every flop is later swapped
                                  for a scan flop
scan flops barred                 scan flops are inserted after the floorplan
ICGx1 only                        the RTL's clock gate wrapper uses it, and so do the gates
                                  that synthesis adds
registers kept, same polarity     registers pair by name with the RTL for the equivalence
                                  check and the scan swap, and none stores its complement
inferred clock gates              register groups of four bits or more with a common
                                  enable get an ICGx1, except behind an RTL clock gate, so
                                  the tree has one gate level
test enable on scan_en            the added gates get the test enable of the RTL's gates,
                                  so every flop shifts in scan mode
ideal clocks                      port budgets count from the mean clock arrival, which an
                                  estimated tree would shift
wires from the kit's LEF and RC   the timing estimate uses the routing layers' resistance
values                            and capacitance
high effort                       5 to 7% fewer cells than the default effort at the same
                                  clock, for about half a minute more
================================= ==========================================================

The same-polarity rule costs an inverter behind most flops, because the kit's
flops have only an inverted output. Most of the 13,627 INVx1 cells of the
synthesis of commit 5462eeb (11,534 LVT and 2,093 SLVT) are such inverters.

6.1 Clock muxes and added gates
-------------------------------

Synthesis adds clock gates only behind a clock that comes from one input
through buffers. The clock mux of each domain takes two clock inputs, so
synthesis reads a stand-in of the mux wrapper in which the functional clock
passes a buffer and the AO22 is kept beside it. After synthesis the clock is
moved back onto the AO22, the buffer is removed, and each added gate's test
enable, which synthesis ties low, is connected to ``scan_en``.

The equivalence check compares this edited netlist with the unchanged RTL. It
holds ``scan_en`` at 0, since the added gates open with it while the RTL's
enables do not see it, and it lets an x of the RTL take any value. It lists
all three clocks, so it does not look for glitches on clocks and resets nor at
the crossings between the domains. The sign-off crossing check covers those,
and the scan shift simulation covers ``scan_en`` high.

6.2 Results
-----------

Cells include the 42 macros, and the SLVT share counts ``_SL`` cells against
all standard cells. Timing through the macros rests on their typical-only view
and is an estimate. The first full synthesis gave the figures of the following
table, with the clock met by the layout estimate of synthesis in every case.

============= =========== =========== ============== ===========
NUM_WALKERS   Cells       Registers   Area (um2)     SLVT share
============= =========== =========== ============== ===========
6             75,324      18,686      36,429         6.0%
7             81,723      19,693      37,278         5.9%
8             87,725      20,700      38,135         6.5%
============= =========== =========== ============== ===========

Each walker costs about 6,200 cells with its crossbar port, so seven walkers
come nearest the estimate of 80,000 cells. The macros take 24,905 um2 of the
area in every case.

Layout runs 11 to 14 take the synthesis of the RTL at freeze (commit 5462eeb,
seven walkers). Its standard cells are counted after the edit of section 6.1,
which removes the two stand-in buffers, and without the 42 macros, as the
sign-off size check counts them. The following table gives the figures of
that synthesis.

=================================== ==============
Figure                              Value
=================================== ==============
Cells, macros included              80,173
Standard cells after the edit       80,129
Registers                           19,168
Area, macros included               37,073 um2
SLVT share of standard cells        6.9 %
=================================== ==============

7. Capture mode
===============

In capture mode ``test_mode`` is 1 and ``scan_en`` is 0. Both clock muxes
pass ``scan_clk``, so one clock of 10000 ps reaches every register and macro
through the core tree and the ring tree, and the scan flops load their
functional data. The reset synchronizers are bypassed as in shift. The
constraints are in ``constraints/capture.sdc``, with the derates, driver and
load of the other modes.

The port budgets are those of shift against ``scan_clk`` (section 3.1). The
scan ports carry no data with ``scan_en`` low but keep 4000 ps each way,
which leaves 5973 ps inside the block. The streams and the ring keep their
functional budgets, so the tightest port, the release stream, has
10000 - 27 - 495 = 9478 ps inside the block. The resets keep the bound of one
``scan_clk`` period and no hold check, because the tester holds them high
from the last shift through the capture pulse.

7.1 Core and ring crossings
---------------------------

In functional mode the paths between ``clk`` and ``ring_clk`` carry only the
900 ps bound of section 5. In capture both ends of these paths are clocked by
the same ``scan_clk`` edge, through trees that were balanced for two
unrelated clocks. The capture constraints therefore time them as ordinary
paths, setup at SS and hold at FF, with no exception. The paths are given in
the following table.

=================================== =================================== ============
From                                To                                  Direction
=================================== =================================== ============
``hold_addr``, ``hold_write``,      ``acc_addr``, ``acc_write``,        ring to core
``hold_wdata``                      ``acc_wdata``
``response_rdata``,                 ``ring_rdata``, ``ring_status``     core to ring
``response_status``
``request``                         request synchronizer                ring to core
``acknowledge``, ``core_ready``     acknowledge and core-ready          core to ring
                                    synchronizers
=================================== =================================== ============

An exception on these paths would need a capture procedure that keeps their
captured values out of the test, for example one that pulses the two domains
apart or has the pattern generator mask the handshake and synchronizer flops.
The assumed procedure (the integration notes, section Capture of chapter
Scan) applies a single pulse to both domains and observes every flop, so a
hold race on these paths would corrupt a value that the tester compares. The
sign-off crossings check finds no crossing between the domains in capture,
since one clock drives both, and needs an entry for the bypassed resets only.

7.2 Results on release 1.0
--------------------------

The layout of release 1.0 (layout run 14) was repaired without the capture
scenes. The sign-off timing of the capture constraints on that layout, with
the crossings entry of section 7.1, gave the figures of the following table.

=============================================== =========== ===========
Paths                                           SS          FF
=============================================== =========== ===========
capture, worst setup                            5604.9 ps   5755.1 ps
capture, worst hold                             40.8 ps     15.9 ps
``hold_*`` to ``acc_*``, hold                   106.5 ps    39.7 ps
``response_*`` to ``ring_rdata``, hold          121.6 ps    62.6 ps
``request`` to its synchronizer, hold           138.5 ps    58.0 ps
``acknowledge``, ``core_ready`` to their        127.2 ps    63.1 ps
synchronizer, hold
=============================================== =========== ===========

The worst hold path of capture lies inside the ring domain
(``u_ring.acc_addr[11]`` to ``u_cdc.hold_addr[11]``) and is the worst hold
path of shift and func as well. Every crossing holds by at least 39.7 ps at
FF, and the closest is the held write data into ``acc_wdata``, which runs from
the ring domain into the core domain. Setup of the crossings has more than
9.6 ns of slack at SS.

7.3 Results on release 1.1
--------------------------

The layout of release 1.1 (layout run 19) was repaired in the capture scenes
with the other modes. Sign-off run S9 timed capture on it at 5,580.8 ps of
setup slack at SS and 5.6 ps of hold slack at FF, the worst hold of every
mode (``u_state.end_reg[63]`` to ``u_state.s1_op[86]``, a path of the state
pipeline that func and shift share). The worst output hold of capture is
41.2 ps at FF, at ``scan_out[1]``, and every crossing of the domains holds.
