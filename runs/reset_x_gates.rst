Reset check on the gate netlist
===============================

Up to flow6 the four-state reset check ran only on a generic Yosys netlist of the RTL. It now
also runs on the final gate netlist with the kit's cell models and the SRAMs' functional
models, as the specification's section on the four-state reset check describes
(``make reset-x`` passes ``6_final.v`` of the final variant).

In Icarus the kit's cells have no delay. In a two-flop test with the second flop's clock
behind two ``sg13g2_buf_1``, the second flop took the first one's new value at the same edge.
The check therefore compiles a copy of the cell models in which every flop and latch output
has 0.1 ns of delay (21 outputs in ``sg13g2_stdcell.v``). On flow6's final netlist the bench
passed without the delay as well, because it judges only unknown values, but its data would
have been wrong.

The netlists were copied from the runs of record before the check read them.

==================================== ============ ============ ======== =========================
Netlist                              Generic run  Gate run     Gate run Planted fault (``--bad``)
                                                               time
==================================== ============ ============ ======== =========================
flow6 ``eco3/6_final.v``             PASS         PASS         23 s     both runs fail, 96
                                                                        failures each
flow7 ``base/1_2_yosys.v``           PASS         PASS         39 s     not run
flow7 ``base/6_final.v``             PASS         PASS         36 s     both runs fail, 96
                                                                        failures each
==================================== ============ ============ ======== =========================

Each passing run checked 3,123 core edges and 1,136 APB edges, with 11 APB accesses, 50
symbol beats taken and 32 decoded beats in one codeword. The gate run, compilation and
simulation of the 118,000-cell netlist together, took 23 to 39 s, so it adds well under a
minute to ``make reset-x``. A whole run of the script with the generic netlist rebuilt took
5 min 12 s on flow6's netlist, and ``--bad``, which rebuilds the generic netlist of the
faulty RTL, 5 min 40 s on flow6's and 5 min 7 s on flow7's.

The planted fault takes the reset off ``dec_valid``'s register, in the RTL for the generic run
and in the netlist for the gate run (``tb/reset_x/drop_reset.py`` traces the port back
through its output buffer to the flop and ties its ``RESET_B`` high). Both runs must fail for
``--bad`` to pass. In both, ``dec_valid`` was unknown and not low during core reset from the
first checked edge.

Flow7's routed block after the third ECO round (``eco3/6_final.v``) was not yet written when
this record was made. What the check leaves out is listed in the specification.
