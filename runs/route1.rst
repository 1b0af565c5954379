Global routing of cts1 (route1)
===============================

Route1 continued the cts1 clock-tree database (commit 82d51bd) into the flow's routing stage
(``make route gds BUILD=build/route1 NUM_CORES=8``). Pin access took 604 s and global routing
stopped after 30 extra iterations, 33 minutes in, with 16 overflows left.

.. code-block:: text

   [WARNING GRT-0281] Net _184673_ has a large fanout of 11695 terminals.
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          282827        160049           56.59%             0 /  1 /  1
   Metal3          513769        329020           64.04%             1 /  0 /  7
   Metal4          707464        179083           25.31%             0 /  1 /  1
   Metal5          864029        229129           26.52%             1 /  0 /  7
   [INFO GRT-0018] Total wirelength: 8545140 um
   [ERROR GRT-0116] Global routing finished with congestion.

Diagnosis
---------

Every overflow of the last congestion report lies between x = 576 and 605 um and y = 835 and
893 um, the east mouth of the 60 um channel between ``u_input0`` and ``u_input1``. Each input
bank has its data, mask, BIST and address pins spread along the whole 596 um edge that faces
the channel, so every net of both banks leaves the channel there, beside the input registers
that the placer put in it.

The net of 11,695 terminals is the single tie cell that holds the reset pin of every flop
without a reset, because every IHP flop has one. The repair steps leave constant nets alone,
so it ran across the whole die, through the channel mouth too, and it also breaks the Liberty
fanout limit of eight.

Fix
---

* ``flow/ties.tcl`` splits every shared tie net after global placement among new tie cells of
  at most eight loads, grouped by location. On the new RTL it made 1,574 tie cells from two
  nets, and the largest signal net then has ten pins.
* The input channel is 90 um (``INPUT_CHANNEL``), which gives the banks' nets half as many
  tracks again where they leave.

A second attempt with ``-allow_congestion`` passed global routing with the same 16 overflows
and then stopped in the incremental routing after power recovery, which has no such option.
Route1 was not continued, because the RTL had changed (commit 545956d) and flow2 carries both
fixes.

Figures
-------

==================================== ================= =================================
Item                                 route1 (cts1)     flow2 placement (commit ec027dd)
==================================== ================= =================================
Largest signal net                   11,695 pins       10 pins
Tie cells on the shared nets         2                 1,574
Input channel                        60 um             90 um
Setup WNS, slow, ideal clocks        -0.017 ns (run1)  -0.027 ns
Global routing overflow              16                0 (flow2, see flow3)
==================================== ================= =================================

.. image:: place_flow2.png
