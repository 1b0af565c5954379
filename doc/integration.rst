Integration
===========

``fec_decoder`` is placed in the chip as a hard macro between the frame synchronizer (west) and
the frame processor (east), with its APB, scan, clock and reset pins on the north edge. Its
function at the ports is given in :doc:`interface`, and its size and macro arrangement in
:doc:`specification`.

The block is not signed off. The RTL is frozen and the outline fixed (see
:doc:`specification`). The state of the routed block and of each sign-off check is in the
README and the run records.

Hand-off views
--------------

``make views`` writes the views from the final block, the routed database after the second
ECO round (``make eco``, the flow variant ``eco2``), into ``views/`` of the flow's work
folder (``build/flow/views/`` by default). Each timing model is written in a session with
only its own corner loaded, from the functional constraints without the input driving cell,
which the model would otherwise count into every arc from an input. The models and the SPEF
files use sign-off's extraction of the final block at their corner, so ``make views`` runs
after ``signoff`` (as in ``make signoff``).

=============== ====================================== ==========================================
View            File                                   Content
=============== ====================================== ==========================================
GDS             ``fec_decoder.gds``                    Layout with the SRAM GDS merged
LEF             ``fec_decoder.lef``                    Abstract with pins and blockages
Liberty         ``fec_decoder_slow.lib``,              Timing model at ``slow_1p08V_125C`` and
                ``fec_decoder_fast.lib``               ``fast_1p32V_m40C``
Netlist         ``fec_decoder.v``                      Final netlist
SPEF            ``fec_decoder_slow.spef``,             Sign-off's extraction at each corner
                ``fec_decoder_fast.spef``
SDC             ``fec_decoder.sdc``                    Both modes, chosen by ``SIGNOFF_MODE``
=============== ====================================== ==========================================

The kit's extraction rules have one corner, which sign-off scales to the slow and fast
corners. There is no typical-corner model. The loop report of the radix-4 and check-node recursions
(``make loop-report``) goes with the views.

Pins
----

========================= ======== ========== ==============================================
Interface                 Edge     Layer      Ports
========================= ======== ========== ==============================================
Symbol stream             West     Metal3     ``sym_valid``, ``sym_ready``, ``sym_data[19:0]``,
                                              ``sym_last``
Decoded stream            East     Metal3     ``dec_valid``, ``dec_ready``, ``dec_data[31:0]``,
                                              ``dec_last``, ``dec_status[7:0]``
APB                       North    Metal4     ``apb_*``
Scan                      North    Metal4     ``scan_en``, ``scan_mode``, ``scan_in[7:0]``,
                                              ``scan_out[7:0]``
Clocks and resets         North    Metal4     ``clk_core``, ``rst_core_n``, ``clk_apb``,
                                              ``rst_apb_n``
Supplies                  Top      TopMetal1  ``VDD``, ``VSS``
========================= ======== ========== ==============================================

Signals use Metal1 to Metal5 inside the block. TopMetal2 is left free over the whole block.

Power
-----

The supply pins are the block's TopMetal1 straps, VDD and VSS pairs running north to south
across the core. The chip must feed them from TopMetal2 straps that cross them, with vias at
the crossings. The static drop limit of 3% per rail is spent entirely inside the block,
counted from its TopMetal1 pins, so the chip's drop up to those pins comes from the chip's own
budget.

Clocks
------

============= ========= ============ ===================================================
Clock         func      shift        Note
============= ========= ============ ===================================================
``clk_core``  137.5 MHz 25 MHz       Symbol and decoded streams
``clk_apb``   50 MHz    25 MHz       APB
============= ========= ============ ===================================================

The two clocks are asynchronous, and the chip need not balance them or keep any phase between
them. All crossings are inside the block. Each stream port is timed against ``clk_core`` at the
port registers, and APB against ``clk_apb``.

Resets
------

Both resets are active low, asserted asynchronously and released inside the block through
two-stage synchronizers. They may be asserted and released in any order, and each may be
asserted alone. While ``rst_core_n`` is low, ``sym_ready`` and ``dec_valid`` are low. After
either reset ends, ``sym_ready`` stays low until the core holds the configuration. The outcome
of each reset alone is given in :doc:`interface` (Clock domains and resets). Each reset must be
held low for at least two cycles of both clocks, with both clocks running, because each
domain also clears its side of the handshakes on the other domain's reset.

Scan
----

``scan_mode`` and ``scan_en`` must be held at 0 in functional use. In test, ``scan_mode`` is 1,
the reset pins act directly on the registers, and both clocks are driven at 25 MHz. The chains
are as follows.

=================================== ============== ===========
Ports                               Clock          Registers
=================================== ============== ===========
``scan_in[6:0]``, ``scan_out[6:0]`` ``clk_core``   Core domain
``scan_in[7]``, ``scan_out[7]``     ``clk_apb``    APB domain
=================================== ============== ===========

The chain lengths are not known yet. The SRAMs are not reachable from scan.

Port timing
-----------

An external delay counts from the mean clock arrival at the block's port registers. The
internal budget is the period less the external delay and the 220 ps setup uncertainty. The
minimum external delay is 0 ns on all ports, and the hold uncertainty is 50 ps.

============================ ======= =========== ========== ============== ========= =======
Ports                        Mode    Clock       External   Internal       Driver    Load
============================ ======= =========== ========== ============== ========= =======
``sym_*`` in and out         func    clk_core    2.9 ns     4.15 ns        buf_4     10 fF
``dec_*`` in and out         func    clk_core    3.3 ns     3.75 ns        buf_4     40 fF
``apb_*`` in and out         func    clk_apb     10 ns      9.78 ns        buf_4     20 fF
``scan_*`` in and out        shift   per chain   10 ns      29.78 ns       buf_4     20 fF
============================ ======= =========== ========== ============== ========= =======

The driver is the kit's ``sg13g2_buf_4``. The reset pins are asynchronous and have no port
budget. In the block, paths from them are bounded to 7.272 ns.
