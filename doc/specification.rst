Specification
=============

``fec_decoder`` decodes the CCSDS AR4JA LDPC codes and the CCSDS turbo code for the
ground-receiver chip. It sits between the frame synchronizer, which feeds it soft symbols from
the west, and the frame processor, which takes the decoded bits on the east side. One codeword
is decoded at a time, while an input ring loads the next one. The block is a flat hard macro on
IHP SG13G2 with a 137.5 MHz core clock, about 32,000 placed cells (estimate) and seven
single-port SRAM macros. The code and the iteration limits are set over APB.

The ports, registers and reset behaviour are specified in :doc:`interface`, the computed values
in :doc:`arithmetic`, and the units and their internal interfaces in :doc:`units`. The code
definitions are those of the CCSDS TM Synchronization and Channel Coding Blue Book. The
protograph and circulant construction of the LDPC codes is explained in "Design of Low-Density
Parity-Check (LDPC) Codes for Deep-Space Applications", sections III.E and III.F.

Codes
-----

============= ====== ======= =========== ================== ============== ===============
Code          k      Rate    Sent LLRs   Input beats        Decoded beats  Iterations
============= ====== ======= =========== ================== ============== ===============
LDPC          1024   1/2     2048        512                32             1 to 15 (10)
LDPC          1024   2/3     1536        384                32             1 to 15 (10)
LDPC          1024   4/5     1280        320                32             1 to 15 (10)
Turbo         1784   1/2     3576        894                56             1 to 8 (8)
============= ====== ======= =========== ================== ============== ===============

The reset value of each iteration limit is given in brackets. The LDPC decoder uses a layered
offset min-sum schedule with eight lanes, each a serial check-node unit that takes one edge per
cycle. A barrel rotator on each side of the lanes serves the sub-circulants of all three rates. LDPC
decoding stops after the first iteration whose hard decisions have a zero syndrome when early
stopping is enabled, and otherwise at the limit. The turbo decoder is one radix-4 max-log-MAP unit over the 16-state trellis. It
processes two trellis steps per cycle with sliding windows of 18 radix-4 steps and computes the
interleaver addresses as it goes. One iteration is a decoder-1 pass in natural order followed
by a decoder-2 pass in interleaved order.

Throughput
----------

The sustained rate is measured by the testbench with a stream of codewords of one code, with
all bank-conflict stalls included. The figures ``bench_ldpc_cycles_per_codeword`` and
``bench_turbo_cycles_per_codeword`` are held to the specification's limits below.

================= ======================= ================= ===================
Code              Limit, cycles           Information rate  Source pacing
================= ======================= ================= ===================
LDPC rate 1/2     11,500 at 10 iterations 12.2 Mb/s         22.4 cycles a beat
Turbo             18,000 at 8 iterations  13.6 Mb/s         20.1 cycles a beat
================= ======================= ================= ===================

The information rate is k divided by the limit at 7.272 ns a cycle. The source pacing is the
longest beat interval, in tenths of a cycle, that delivers one codeword within the limit
(11,500 / 512 and 18,000 / 894 cycles a beat, rounded down). The budgets below assume a
source at least that fast. The testbench's sources are no slower: its workload run sends both
codes at 20.0 cycles a beat, and its paced run sends turbo codewords at 20.1.

LDPC budget
~~~~~~~~~~~

An iteration visits 7,680 edges at rate 1/2 (5,888 at rate 2/3 and 4,992 at rate 4/5). Eight
lanes take 960 cycles for them, and the plan allows 60 stall cycles per iteration for posterior
bank conflicts and for layers that read a word that the previous layer has not yet written.
Each codeword also needs 448 cycles outside the iterations: the copy of 256 input words into
the posterior banks, the clearing of 64 punctured words, and the reading of 128 words of hard
decisions.

.. code-block:: text

   10 x (960 + 60) + 256 + 64 + 128 = 10,648 cycles   (limit 11,500, margin 852)

Within the limit, an iteration may take 1,105 cycles, so up to 145 stall cycles per iteration
are tolerable. The schedule model counts the stalls of each rate from the bank and edge-order
tables.

Turbo budget
~~~~~~~~~~~~

A codeword takes 16 passes of 894 radix-4 steps. Each pass also loses about one cycle in
eight to the sequential extrinsic writes, which take a slot on a bank that the random reads use
(112 cycles a pass), and 64 cycles to window fill and pipeline.

.. code-block:: text

   16 x (894 + 112 + 64) = 17,120 cycles   (limit 18,000, margin 880)

Within the limit a pass may take 1,125 cycles, so the overhead of a pass beyond its 894 steps
may be at most 231 cycles. The hard-decision deinterleave of a codeword (892 cycles at two
decisions a cycle) runs under the first pass of the next codeword and adds nothing to the period
of a turbo stream. When the next codeword is LDPC, or none is waiting, the deinterleave runs
alone.

Lane count
~~~~~~~~~~

The lane count is the sizing parameter, and the architects accept 4 to 16 once trial synthesis
gives the area. Eight lanes is the only count at which the posterior and check words match the
macros listed below. Another count changes the memory list, the floorplan and the LDPC
throughput, and needs a new design review.

Units
-----

The RTL units are listed with their internal interfaces in :doc:`units`. Their places in the
data flow are as follows.

====================== ==================================================================
Unit                   Function
====================== ==================================================================
``input_buffer``       Takes the symbol stream into the input ring and queues codewords.
``config_receiver``    Core side of the configuration and clear handshakes.
``decoder_control``    Dispatches codewords to the decoders and keeps the counters.
``memory_mux``         Gives each SRAM port to the unit that owns it.
``ldpc_decoder``       Schedule tables, two rotators, eight lanes and the check codec.
``turbo_decoder``      Pass and window schedule, interleaver and the radix-4 SISO.
``output_stage``       Packs hard decisions into 32-bit beats with the status.
``apb_registers``      Register file in the ``clk_apb`` domain, with counter snapshots.
====================== ==================================================================

The SRAMs and synchronizers are reached only through their wrappers (``sram_256x64``,
``sram_256x48``, ``sram_256x32``, ``synchronizer`` and ``reset_synchronizer``). The RTL
instantiates no clock gate: synthesis infers every gate from register enables (Scan and clock
gating).

Memories
--------

All seven macros are single-port and make one access per cycle. Read data is captured by a
register in the wrapper, placed at the macro's pin edge. The clock-to-output of the 256x64
macro is 5.15 ns at the slow corner, which leaves about 1.9 ns of the 7.05 ns setup budget for
the wire to that register and its setup, so no logic is allowed on this path.

.. list-table::
   :header-rows: 1
   :widths: 22 24 27 27

   * - Instances
     - Macro
     - LDPC mode
     - Turbo mode
   * - ``u_post0``, ``u_post1``
     - RM_IHPSG13_1P_256x64
     - Posteriors, eight 8-bit values a word, one per lane
     - Extrinsic arrays X and Y, even positions in ``u_post0`` and odd in ``u_post1``, and the
       hard decisions
   * - ``u_check0``, ``u_check1``, ``u_check2``
     - RM_IHPSG13_1P_256x64 (two), RM_IHPSG13_1P_256x32
     - Compressed check messages, in 160-bit rows across the three macros
     - Channel LLRs of the current codeword, and forward state metrics of the windows in flight
   * - ``u_input0``, ``u_input1``
     - RM_IHPSG13_1P_256x48
     - Input ring, even words in ``u_input0``
     - Input ring, as in LDPC mode

Input ring
~~~~~~~~~~

The two input banks form one ring of 512 words of eight LLRs. Codewords are written in arrival
order, each from a fresh word, and the decoder returns each word to the ring as soon as it has
read it. Decoder reads have priority, and the input writes a word only in a cycle in which no
decoder uses that bank. Two LDPC rate-1/2 codewords (256 words each) fill the ring. A turbo
codeword takes 447 words, so the next codeword can begin to load while it waits, and loads at
the source's rate once the first decoder pass starts releasing words. The word format and the
release protocol are given in :doc:`units`.

LDPC mode
~~~~~~~~~

A layer is a group of S = M/4 checks (128, 64 and 32 for rates 1/2, 2/3 and 4/5), in which no
variable appears twice. The eight lanes take checks c, c+S/8, ..., c+7S/8 of a layer. A
posterior word holds variables w, w+S/8, ..., w+7S/8 of one sub-column, so each edge of a group
of eight checks reads one word, rotated into lane order.

================ ============ ============ ============ ==================
Rate             Sent words   Punctured    Check rows   Check degrees
================ ============ ============ ============ ==================
1/2              256          64           192          3, 6
2/3              192          32           192          3, 10
4/5              160          16           96           3, 18
================ ============ ============ ============ ==================

Each cycle the lanes read one posterior word and write one. Words alternate between the two
posterior banks by word index plus an offset per sub-column, the edges of a layer are ordered
so that the reads alternate banks, and the read-to-write latency is odd, so a write does not
meet a read on the same bank. Checks of degree 3 and 6 differ in parity, and one of them gets
an extra pipeline stage. Where a layer cannot alternate, the schedule stalls.

A compressed check holds min1 and min2 (5 bits each), the index of min1 and one sign per edge,
which is 19 bits at degree 6, 24 at degree 10 and 33 at degree 18. Eight checks of degree 3 or
6 fit one 160-bit row. Groups of degree 10 and 18 take two rows, so the check memories see
four accesses for such a group.

Before the first iteration, the input words are copied into the posterior banks through a
transpose buffer of one sub-column (S LLRs), because a posterior word gathers LLRs that arrive
S/8 apart. The transpose may reuse the registers of the turbo window buffer, since a copy does
not overlap turbo decoding. The punctured words are cleared, and the first iteration takes
every old check message as 0.

The syndrome is kept as one parity bit per check (1,536 at rate 1/2), cleared before each
iteration. The last write of a sub-column in an iteration carries the final hard decisions of
its eight variables, and each such write adds their signs to the parities of the checks that
they meet, in every layer that reaches the sub-column. The parities are complete three cycles
after the iteration's last check result, and the stop decision follows one cycle later. The
next iteration has already started by then. Its first check-memory write is requested in the
decision cycle and its first posterior write one cycle later, and a stop drops both. The kill
therefore acts in the cycle of the decision, and a register stage on it would let a
speculative check write through.

Turbo mode
~~~~~~~~~~

The CCSDS interleaver maps each pair of consecutive trellis steps to one even and one odd
position, so the X and Y arrays are split by position parity between the posterior banks.
Decoder 1 reads Y at the deinterleaved positions, one random read per bank per cycle, and writes
X in order. Decoder 2 reads X at the interleaved positions and writes Y in its own order. No
array is written at random addresses. X and Y take at most 112 words of each bank, and the
1,784 hard decisions 14 more.

Forward metrics (16 x 9 = 144 bits) are stored for every third radix-4 step, and two
feed-forward stages recompute the missing two steps for the backward recursion. The metric
store then uses two of every three cycles on the check memories, and the third cycle carries
the channel LLRs. The first decoder-1 pass reads the codeword from the input ring, releases its
words and copies the LLRs into the check memories, and later passes read them from there.
The acquisition and backward recursions take their branch-metric inputs from a window buffer
of registers and do not read the banks.

The last decoder-2 pass writes the hard decisions in interleaved order, and the output
deinterleave starts when that pass ends. A following turbo codeword that is loaded may start
its first pass alongside, because that pass reads no Y. Its second pass waits until all 1,784
decisions have been read.

Clocks, resets and modes
------------------------

============= ========= ======== ====================================================
Clock         func      shift    Registers
============= ========= ======== ====================================================
``clk_core``  7.272 ns  40 ns    All units except ``apb_registers``
``clk_apb``   20 ns     40 ns    ``apb_registers`` and its side of the handshakes
============= ========= ======== ====================================================

The two clocks are asynchronous. Configuration and clears cross to the core by handshakes,
and the counters cross to the APB side as handshaked snapshots. Each path between the
domains ends at a two-stage ``synchronizer`` or at data held stable under a synchronized
request. Such paths, and the paths from the reset pins, are bounded by a maximum delay of one
``clk_core`` period (7.272 ns) without clock latency, and have no hold check.

Each domain has an active-low reset that is asserted asynchronously and released through a
``reset_synchronizer`` of two stages. Control registers are reset. Datapath registers that are
always written before they are read have no reset. The outcome of each reset alone, and of
requests that meet a reset, is given in :doc:`interface` (Clock domains and resets).

The block has two modes. In ``func`` both scan inputs are 0. In ``shift`` the tester drives
both clock pins at 25 MHz, ``scan_mode`` is 1 and bypasses the reset synchronizers, and
``scan_en`` is 1 and opens the clock gates. Capture paths are the functional paths, which the
``func`` mode times at the full clock rate.

Scan and clock gating
---------------------

All flip-flops outside the SRAM macros are replaced by scan flip-flops. The eight chains do
not mix clock domains.

============ ============ =======================================================
Chain        Clock        Registers
============ ============ =======================================================
0 to 6       clk_core     Core registers, balanced in length
7            clk_apb      ``apb_registers`` and the APB side of the handshakes
============ ============ =======================================================

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. The SRAMs are outside the chains, and their
BIST ports are tied off in the wrappers.

Clock gates are inferred by synthesis for each group of four or more registers that share an
enable, and synthesis ties the test pin of every gate to ``scan_en``. Only the datapath of the
active code is clocked: the LDPC lanes load only in the DECODE state, and the SISO and packer of
the turbo decoder only while a turbo codeword is in its passes. These decode and pass enables
are part of each register's own enable, so that the gate of a register carries both, and no
register has more than one clock gate between the ``clk_core`` pin and its clock pin. A
register without an enable of its own loads whenever the decode or pass enable is high.

Floorplan
---------

Outline
~~~~~~~

The core is a rectangle whose width is 1.3 times its height. Its area comes from the cell area
after scan replacement and the macro area at 56% utilization:

.. code-block:: text

   core area = (cell area after scan replacement + 563,910 um2) / 0.56
   width     = sqrt(1.3 x core area)
   height    = core area / width

The height is then rounded up to a whole number of rows (3.78 um) and the width to the site
(0.48 um). The die adds a margin of 10 um on each side, which holds the pins and their
connections outside the rows. The macro area is taken from the kit's LEF sizes.

====================== =================== ========= ===============
Macro                  Size, um            Count     Area, um2
====================== =================== ========= ===============
RM_IHPSG13_1P_256x64   784.48 x 118.78     4         372,722
RM_IHPSG13_1P_256x48   596.48 x 118.78     2         141,700
RM_IHPSG13_1P_256x32   416.64 x 118.78     1         49,488
Total                                      7         563,910
====================== =================== ========= ===============

The main sizes follow from the cell area as below, and the frozen outline is given under
RTL freeze. The south row is the width of the two posterior banks with halos (1,589 um). The north gap is the north edge left
between ``u_check2`` and ``u_check1`` for the APB, scan, clock and reset pins (103 pins), the
east span is the east edge between ``u_post1`` and ``u_check1`` for the 43 decoded-stream pins,
and the cell density is the cell area over the core area outside the macros.

============= =========== ========== ========== ============ ========== ========== =========
Cells, um2    Core, um2   Width, um  Height, um South slack  North gap  East span  Density
============= =========== ========== ========== ============ ========== ========== =========
480,000       1,864,000   1,557      1,198      -32          197        274        37%
524,000       1,943,000   1,589      1,222      0            229        299        38%
560,000       2,007,000   1,615      1,243      26           255        319        39%
600,000       2,078,000   1,644      1,264      55           284        341        40%
650,000       2,168,000   1,679      1,291      90           319        368        41%
============= =========== ========== ========== ============ ========== ========== =========

Macro placement
~~~~~~~~~~~~~~~

Each macro lies on the core boundary with its pin edge facing the logic. Each side of a macro
that faces logic has a 10 um halo, and a side on the core boundary has none.

============================ ======== ============= ===============================================
Instance                     Edge     Orientation   Place
============================ ======== ============= ===============================================
``u_post0``                  South    MX            West corner, pins north
``u_post1``                  South    MX            East corner, pins north
``u_check0``                 North    R0            West corner, pins south
``u_check2``                 North    R0            20 um east of ``u_check0``, pins south
``u_check1``                 East     R270          North corner, pins west
``u_input0``                 West     R0            Above mid height, pins south
``u_input1``                 West     MX            Below mid height, pins north, 90 um below
                                                    ``u_input0``
============================ ======== ============= ===============================================

The two posterior banks and the two halos between them need 2 x 784.48 + 2 x 10 =
1,588.96 um of the south edge. At 1.3:1 and
56% that width is reached at 0.56 x 1,588.96\ :sup:`2` / 1.3 - 563,910 = 523,700 um2 of cells
after scan replacement. A smaller netlist does not give a legal south row, and the macro
arrangement must then be redrawn and reviewed again before RTL freeze. The floorplan script
finds the macros by master name and stops with an error when one does not fit.

The north gap is the width less 1,319.9 um of macros and 40 um of halos, and the east span is
the height less 903.26 um of macros and 20 um of halos. Both grow with the core and are
smallest at the fit limit, where the north gap gives about 2.2 um per pin.

The input banks face each other across a 90 um channel that holds the input registers and the
input side of ``memory_mux``. Every data, mask and BIST pin of both banks lies along this
channel, and their nets leave it at its east end. A 60 um channel overflowed there in global
routing (route1), so the channel was widened before RTL freeze. Global placement sees a
partial blockage over the channel (30% density, ``flow/input_channel.tcl``), which is removed
before legalization: filled to the core's density, the channel held logic whose nets left it
to the north and south, and global routing sent them across the banks, where no layer runs
upright (flow8, flow9). The symbol pins lie on the west edge below them. The LDPC lanes
are bit-sliced along the pin edge of the posterior banks, with the rotators at the centre of the
south row. The turbo SISO lies in the north centre below ``u_check2`` and the north gap, and
its three recursion units are placed as compact clusters. Each memory multiplexer sits at the
pin edge of its macro. The output stage lies at the east edge below ``u_check1``.

Pins
~~~~

============== ======== ======= =================================================
Edge           Layer    Pins    Ports
============== ======== ======= =================================================
West           Metal3   23      ``sym_*``
East           Metal3   43      ``dec_*``
North          Metal4   103     ``apb_*``, ``scan_*``, clocks and resets
============== ======== ======= =================================================

The pins are kept off Metal1 and Metal2, which the cell connections crowd near the core edge. Each interface is placed as one group, in bus order.

Power grid and layers
---------------------

============ ========== =====================================================================
Layer        Direction  Use
============ ========== =====================================================================
Metal1       H          Signals, and the cells' follow-pin supply rails
Metal2 to 4  V, H, V    Signals. The SRAMs' supply stripes are vertical Metal4 in R0 and MX.
Metal5       H          Signals, and the supply straps over the R0 and MX macros
TopMetal1    V          Block supply straps over the whole core, which are the supply pins
TopMetal2    H          The chip's, kept free over the block
============ ========== =====================================================================

The TopMetal1 straps run in VDD and VSS pairs, 2.2 um wide at a pitch of 50.4 um, and reach the
Metal1 rails through via stacks. Metal5 runs parallel to the rails, and straps of it over the
rows would block the rails' via stacks, so Metal5 carries supply only over the SRAMs. Over each
R0 and MX macro, Metal5 straps 2.0 um wide at a pitch of 12 um cross the macro's Metal4 stripes
and meet the TopMetal1 straps. ``VDD!`` and ``VDDARRAY!`` of the macros connect to VDD.

The Metal4 stripes of ``u_check1`` (R270) run parallel to Metal5, so Metal5 straps connect
nothing there. The block's TopMetal1 straps cross that macro instead, two or three of each net,
each joined to its Metal4 stripes by a via stack.

The chip feeds the TopMetal1 straps from TopMetal2. The static drop limit is 3% on each rail,
measured from the TopMetal1 pins at the workload's power, and all of it is spent at this level.
The drop has not been measured yet.

Clock tree
----------

The ``clk_core`` tree is built by ``flow/clock_trunk.tcl`` before the tree builder runs, and
the builder then builds ``clk_apb`` alone. An H-tree of buf_16 runs from the ``clk_core`` pin to
64 taps, one at the centre of each tile of an 8 x 8 grid over the core (277 x 212 um), so that
every tap is reached through the same number of stages and the same length of wire. Below each
tap, two levels of clusters of at most eight loads reach the registers.

======================== ============= ========================= ===========================
Part                     Cells         Length or span            Stages
======================== ============= ========================= ===========================
Pin to core centre       buf_16        about 1,650 um            4
Centre to quadrant node  buf_16        978 um                    2
Quadrant to 16 nodes     buf_16        489 um                    1
16 nodes to 64 taps      buf_16        245 um                    1
Second-level clusters    buf_16        loads within 300 um       1
First-level clusters     buf_8         registers within 100 um   1
======================== ============= ========================= ===========================

A stage is at most 500 um long. With the flow's estimate for clock wires (2.49 ohm and
0.145 fF a micron), a buf_16 stage costs about 0.49 ps/um from 400 to 600 um and more outside
that range. A register in the far corner is about 3,400 um of trunk from the pin, so the
trunk alone takes about 1.7 ns at the slow corner, and with the two cluster levels and the port
driver the registers arrive at 2.1 to 2.5 ns before the sizing pass below (trial e6).

Every node has at most eight loads. A node with more items below it gets as many buffers as
it needs, each with a run of its own. Clusters are cut across their longer side at multiples of
eight, and each buffer sits at the centre of its loads. Inverters are not used, because the
flow's clock-tree step clones every clock inverter next to its loads before the builder runs.

Clock gates
~~~~~~~~~~~

A clock gate takes the place of one stage. Its registers are clustered as above up to a
single head buffer, the gate drives only that buffer, and the gate hangs where the tree's items
with the same number of stages below them hang: inside the tap for a gate with up to two levels
below it, and at the H-tree node of its region, with its head beside it, for a larger or more
spread one. A gate that gates other gates, or more than 512 registers, gets an H-tree of its
own and sits at the pin beside a root buffer, which drives the main tree's heads as well.
A register behind such a gate and a second one inside its tree is two gates deep, and the
sizing pass slows the rest of the tree to match it.

Balance and SRAM offset
~~~~~~~~~~~~~~~~~~~~~~~

After the tree is built, a sizing pass times it at the slow corner and sizes down, from the
root towards the registers, every buffer whose registers all arrive more than 0.03 ns ahead of
the 95th percentile of the arrivals. A step that takes a branch past that target is taken
back. Drivers of registers keep buf_4 at least, for the clock slew at the register pins, and
clock gates keep their one size. No delay cells are added.

Each SRAM clock pin has a buffer of its own beside it, hung on its tap's branch beside the
top clusters, and sized so that the SRAM is clocked 0.2 ns ahead of the register mean at the
slow corner. The read path binds an SRAM (5.15 ns from clock to output at the slow corner), and
its input hold times reach 0.85 ns at slow and 0.41 ns at fast, so an early SRAM clock helps
both. The inputs lose the offset from their setup margin, which is about 5 ns.

Timing targets
--------------

The targets are the specification's limits.

================================= ===============================================================
Target                            Limit
================================= ===============================================================
``clk_core``                      7.272 ns (137.5 MHz) in func, 40 ns in shift
``clk_apb``                       20 ns (50 MHz) in func, 40 ns in shift, asynchronous to clk_core
Clock uncertainty                 Setup 220 ps, hold 50 ps, in both modes
Setup                             Slow corner, 1.08 V, 125 C, with 5% OCV derates
Hold                              Fast corner, 1.32 V, -40 C, as well as the slow corner
Symbol stream (``sym_*``)         Input and output delay 2.9 ns, driver sg13g2_buf_4, load 10 fF
Decoded stream (``dec_*``)        Input and output delay 3.3 ns, driver sg13g2_buf_4, load 40 fF
APB (``apb_*``)                   Input and output delay 10 ns, driver sg13g2_buf_4, load 20 fF
Scan (``scan_*``, shift)          Input and output delay 10 ns, driver sg13g2_buf_4, load 20 fF
Minimum port delay                0 ns, input and output
Signal routing                    Metal1 to Metal5
Supply routing                    Up to TopMetal1
Static IR drop                    3% per rail
================================= ===============================================================

Port delays count from the mean clock arrival at the port registers. The internal budgets that
they leave are listed in :doc:`integration`. The kit characterizes the SRAM fast view at
-55 C and the cells at -40 C, and the fast corner pairs the two.

Risks
-----

================================ =============================================================
Risk                             Plan
================================ =============================================================
Radix-4 state-metric loop        One cycle of add, four-way modulo compare and register, with
                                 fan-out to four successors, the LLR unit and the metric
                                 store. The recursion units are compact clusters, and the loop
                                 report tracks each loop at both corners.
Check-node min loop              One edge per cycle with 5-bit compares only.
Posterior bank collisions        Bank offsets and edge orders are tables, and the schedule
                                 model counts the stalls of each rate.
Turbo bank bandwidth             The X and Y split keeps each array to one random stream, and
                                 the throughput figure counts the write stalls.
Congestion at the rotators and   Lanes are bit-sliced along the posterior banks, and the
64-bit buses                     rotators sit at the centre of the south row.
SRAM read path                   The capture register sits at the macro pin edge with no
                                 logic before it.
SRAM input hold at fast corner   The kit gives hold times up to about 0.6 ns at the fast
                                 corner, so delay cells are expected on most SRAM data and address pins.
South row fit                    A scan-replaced netlist under about 523,700 um2 of cells does
                                 not fit the south row, and the floorplan script stops.
================================ =============================================================

RTL freeze
----------

The RTL is frozen at commit 545956d. From freeze on, an RTL change needs a reason from a
report, a review finding or a failing test, and it is made as an ECO on the frozen database,
with any RTL or test change kept as a patch, so that the frozen design still rebuilds. The
changes below are the exceptions, made in ``rtl/`` itself.

The outline follows from the frozen netlist by the rule above (flow2, commit ec027dd) and is
now fixed. ``scripts/check_floorplan.tcl`` fails on any other outline.

================================ =============================================================
Item                             Value
================================ =============================================================
Cells after scan replacement     1,540,533 um2 (12,861 scan flops), buffers left out
Macros                           563,910 um2
Core area at 56%                 3,757,934 um2 wanted, 3,760,496 um2 built
Core                             (10.08, 11.34) to (2225.76, 1708.56) um, 2215.68 x 1697.22 um
Die                              2235.84 x 1719.90 um, 1.3000 wide to high
Die area                         3,845,421 um2
Starting utilization             55.96%
================================ =============================================================

All seven macros fit. The south row needs 1,588.96 um of the 2,215.68 um core width, the
north row 1,557.66 um (``u_check0``, ``u_check2``, ``u_check1`` on its side, halos and 103
pins at 1.92 um), and the east edge 1,005.82 um of the 1,697.22 um core height. The input
banks leave 546 um of edge above them and 546 um below them, where the 23 symbol pins
need 44 um.

Changes after freeze
~~~~~~~~~~~~~~~~~~~~

Two changes were made to the frozen RTL for timing closure, each for a failure of the routed
blocks. Neither changes the cycle behaviour: every register of the frozen RTL keeps its value
in every cycle, and each new register equals the register or signal that it copies.

=============================== ==============================================================
Change                          Reason
=============================== ==============================================================
One level of clock gating       The ``clk_core`` tree of flow6 arrived at 3.60 to 5.02 ns at
                                the slow corner. The deepest registers sat behind two gates in
                                series, the SISO's own gate (or the lanes') and then one of
                                the gates that synthesis inferred inside it, and the tree
                                balanced every other branch to that depth (``runs/cts_trials.rst``).
                                The SISO, packer and lanes now run on ``clk`` with the pass
                                or decode enable in their register enables.
Replicated control registers    Flow6's worst setup path (-0.496 ns) ran from the pass enable
                                ``busy`` through five gates of the pass-start logic to the
                                synchronous clear of the 144-bit forward metric, behind a
                                fan-out tree with 1.36 ns on one stage, and its third ECO
                                round ended at -0.388 ns on the recompute tap select
                                (``runs/flow6.rst``). Control registers that reached over a
                                hundred registers now come in copies, one for each unit or
                                group of registers.
=============================== ==============================================================

The copies are listed below. Each is a register of its own with the same input as the one it
copies, and synthesis keeps it apart because registers carry ``keep`` from synthesis on.
Synthesis does fold the bits of one vector register that share one input, so the copies are
separate signals or elements of a packed array written one by one. The eight bits of
``lane_enable``, loaded with constants, stay eight registers in the synthesized netlist.

================================== ============================ ==================================
Copy                               Copies                       Serves
================================== ============================ ==================================
``forward_enable``,                ``busy`` of                  the forward, acquisition,
``acquire_enable``,                ``turbo_schedule``           backward and recompute units,
``backward_enable``,                                            window buffer, LLR unit and
``recompute_enable``,                                           packer, one each
``buffer_enable``, ``llr_enable``,
``output_enable``
``pass_start``, ``forward_start``, the pass start, now          the schedule's counters, the
``output_start``                   registered from the          forward metrics and the packer
                                   schedule's next state
``recompute_load``                 ``recompute_first``          the load of the recompute metric
                                                                and metric row (144 bits each)
``recompute_tap[0..2]``            the tap select               a third of the tap word each
``forward_interleaved`` and four   ``pass[0]``, from the next   each branch unit and the LLR unit
more in ``turbo_siso``             pass
``llr_alpha_select[0..1]``         the alpha row select         eight states each
``lane_enable[0..7]``              the DECODE state of          one LDPC lane each
                                   ``ldpc_decoder``
``land_bank[0..1]``                the ring bank of a landing   one half of the transpose buffer
                                   word in ``ldpc_copy``
================================== ============================ ==================================

The stage registers of ``turbo_llr`` are packed arrays rather than memories, because synthesis
kept a data multiplexer on the write enable of each mapped memory word, which carried the pass
enable and the stage valid to some 900 register inputs.

The RTL before and after was compared register by register in every cycle of the turbo and
LDPC unit benches (one turbo codeword at two iterations, a turbo stream of three codewords
with ``dec_ready`` low for 5,000 cycles, and LDPC rate 1/2 then rate 4/5), with no difference,
and the testbench runs of the frozen RTL print the same lines on the changed RTL. Synthesis of the
changed RTL (commit d9bbdfd) has 254 clock gates (218 before), 13,160 flip-flops (13,125),
189,376 cells (192,535) and 2,616,480 um2 (2,636,990), and no clock gate behind another
(``make clock-gates``). After scan replacement its cells take 1,535,262 um2 (1,540,533 at
freeze), a starting utilization of 55.8% in the frozen outline, which stays as it is.

The LDPC stopping rule of :doc:`arithmetic` adds the parity bits of every check and their
toggle logic to ``ldpc_decoder``. Synthesis of that RTL (commit 90d4b53, flow14) has 266 clock
gates, 14,732 flip-flops, 216,774 cells and 2,894,585 um2, and after scan replacement its cells
take 1,730,290 um2, a starting utilization of 61.0% in the same frozen outline, which misses
the specification's 56% and stands in the pending list.

Project checks
--------------

``signoff`` judges the block. The project's own checks cover what it leaves out, and each one
has a run on a planted fault that it must fail (``make bad-inputs``).

================================== ============================================ ================
Check                              What it shows                                Runs in
================================== ============================================ ================
``tb/scan/run_scan.sh``            Every chain of the final netlist runs from   ``make signoff``
                                   its ``scan_in`` to its ``scan_out`` in the
                                   recorded order, and a 256-bit stream comes
                                   out after exactly the chain's length, with
                                   no unknown bit (Verilator and four-state
                                   Icarus, 40 ns clocks, SRAMs as stubs)
``tb/reset_x/run_reset_x.sh``      No control output (``sym_ready``,            ``make signoff``
                                   ``dec_valid``, ``dec_last``, ``dec_status``,
                                   ``apb_ready``, ``apb_slverr``) is unknown
                                   after reset, with every register starting
                                   unknown, through traffic and a reset of each
                                   domain alone, in Icarus on a generic Yosys
                                   netlist of the RTL and on the final gate
                                   netlist with the kit's cell and SRAM models
``scripts/loop_report.tcl``        Worst path, logic levels and slack of each   ``make signoff``
                                   recursion loop at both corners
``scripts/measure_targets.tcl``    Aspect, starting utilization, pin edges, and ``make signoff``
                                   clock insertion and skew over every register
                                   and SRAM clock pin, one corner a session
``scripts/check_floorplan.tcl``    Flow settings, frozen outline, macros,       CI
                                   halos, channel, pin edges and chains on the
                                   placement
``scripts/check_clock_gates.py``   Every register and SRAM clock pin has at     CI
                                   most one clock gate between a clock port and
                                   it, and no gate is clocked by another, on
                                   the synthesized netlist
================================== ============================================ ================

``scripts/check_floorplan.tcl`` and ``scripts/measure_targets.tcl`` report a miss whose rule
stands in ``signoff/pending`` (as ``floorplan/RULE`` or ``targets/RULE``) as open instead of
failed, and they fail on a pending row whose rule passes.

Four-state reset check
~~~~~~~~~~~~~~~~~~~~~~

The reset check runs one bench twice. The first run is on a netlist of Yosys's generic gates,
made from the RTL, because Icarus does not read three constructs of the RTL. The second is on
the final gate netlist (``6_final.v`` of the final flow variant) with the kit's cell models
and its SRAM models in their functional form. Both runs must pass.

The kit's cell models have no delay in Icarus. A flop whose clock passes more tree buffers than
its driver's then takes the driver's new value at the same edge, so bits are lost behind the
clock tree. The check therefore compiles a copy of the cell models in the build folder in which
every flop and latch output (``Q`` and ``Q_N``) has a delay of 0.1 ns, which places each change
after every capture at that edge. The script fails when the copy leaves an output undelayed.
Clock gate outputs keep no delay, since they are part of the clock tree.

The check leaves out the following:

- ``dec_data`` is judged only on a decoded beat and ``apb_rdata`` only on a completed read.
  Neither is judged in other cycles, and ``scan_out`` is not judged at all.
- The SRAM contents start unknown and are not judged. The SRAM models' BIST and ``A_DLY``
  pins have no function in the functional model.
- Timing is not simulated. The cells have no delay apart from the 0.1 ns on flop outputs,
  no SDF is read, and recovery and removal of the asynchronous resets are left to sign-off's
  timing.
- Scan mode and scan shift are not run (``scan_en`` and ``scan_mode`` are held low).
