fec_decoder
===========

``fec_decoder`` is the CCSDS turbo and AR4JA LDPC telemetry decoder of the ground-receiver
chip, built as a hard macro on IHP SG13G2 with a 137.5 MHz core clock. The testbench and the
reference model are written from the interface and arithmetic chapters.

.. toctree::
   :maxdepth: 2

   specification
   interface
   arithmetic
   units
   integration
   design_review
   release
