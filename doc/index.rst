==========================================================
Shirebrook-PDCP receive reorder engine
==========================================================

The block ``pdcp_rx_reorder`` restores the order of the PDCP PDUs of 512 data
radio bearers for the central-unit user plane, in ASAP7 at 1.11 GHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
   releases
