.. ============================================================================
.. r01_first_synthesis.rst
.. First synthesis: cell count by unit and LINE_BUFFERS
.. ============================================================================

=====================================
R01: First Synthesis and LINE_BUFFERS
=====================================

1. Purpose
==========

The readout line buffers are the one unit whose size is free (LINE_BUFFERS, 2
to 8), and throughput does not depend on them. The first synthesis of the
whole RTL counted cells by unit at the planned LINE_BUFFERS of 4, and the
value was then set to come nearest the planned 31,000 cells as placed.

2. Runs
=======

Both runs are ``make synth`` at the slow corner (1.08 V, 125 C) on the full
RTL with all nine macros, followed by ``make place`` to global placement with
scan flops and stitched chains. Only LINE_BUFFERS differs. The synthesis log
gives the summary line below for LINE_BUFFERS = 4.

.. code-block:: text

   [FLOW-040] 17120 cells, 5220 of them registers, area 1168226.8; the clock of 7.14 ns
   is met with 0.007 ns to spare, by an estimate of the layout

The cells under each top-level instance are listed below. A gate between two
units is counted in the unit that reads it.

.. table:: Synthesized cells by unit

   ==========================  ================  ================
   Unit                        LINE_BUFFERS = 4  LINE_BUFFERS = 8
   ==========================  ================  ================
   ``u_trigger``               4,122             4,106
   ``u_line_buffers``          3,368             6,434
   ``u_segment_manager``       3,015             3,013
   ``u_reg_file``              1,442             1,446
   ``u_packer``                1,320             1,322
   ``u_burst_scheduler``       1,014             1,019
   ``u_link_tx``               784               783
   ``u_decimator``             755               755
   ``u_ring``                  447               446
   ``u_fifo``                  430               428
   ``u_link_rx``               193               194
   ``u_lane_input``            192               192
   other (ports, wrappers)     38                39
   **total**                   **17,120**        **20,177**
   registers                   5,220             6,760
   ==========================  ================  ================

The placed counts below come from ``build/flow/reports/4_gpl.txt`` of each
run. They include scan flops, the scan enable tree, port buffers and timing
repair, and exclude the nine macros.

.. table:: Placed cells

   ================  ==============  ================  ===============
   LINE_BUFFERS      Placed cells    Cell area (um2)   Utilization
   ================  ==============  ================  ===============
   4                 21,034          469,583           41.1 %
   8                 25,129          589,744           45.0 %
   ================  ==============  ================  ===============

3. Decision
===========

Each line buffer adds about 1,020 placed cells. The planned 31,000 cells would
need about fourteen buffers, so the legal maximum of 8 comes nearest, and
LINE_BUFFERS is set to 8 as the default of ``acqmem``. The remaining gap to
the plan comes from the units being smaller than estimated, mainly the
trigger and the segment manager. No logic was added to reach a size.

The utilization figures are on the planned outline of 2356 x 1571 um. The
outline is derived again from the frozen netlist.
