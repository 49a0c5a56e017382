ultx
====

ultx is the uplink SC-FDMA transmit assembler of one carrier, implemented
flat on the seven-metal ASAP7 stack at 1105.92 MHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   microarchitecture
   model
   physical
   integration
   verification
   checks
   design_review
