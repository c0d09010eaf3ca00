Multi-echo cluster consolidator
===============================

The multi-echo cluster consolidator (``mec``) labels lidar returns into clusters as they stream in, and
sends labeled returns and cluster records on two output streams. It is one flat block in ASAP7 at
1.0 GHz with ten SRAM macros, full scan, memory test and an IEEE 1149.1 TAP.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   handoff_files
   design_review
