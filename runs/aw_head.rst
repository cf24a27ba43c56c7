AW queue head and the last RTL changes
======================================

Three RTL changes were made in this pass, ahead of the freeze. Two come from cases of a second reading
of the plan (DR-17 and DR-18 in the design review): the power-on reset ``por_n`` and the FILL victim that
becomes invalid when its writeback starts. The third comes from placement timing.

With those two changes in (run place-48-c, build of commit 657e3a8 without its last tracker edit), the
placed design missed setup at SS on the same group of endpoints as the earlier run place-48-a:

.. code-block:: text

   tracker.aw_line_q[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1040.0 1093.1  -53.1 (VIOLATED)
   tracker.aw_line_q[17]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1052.4 1093.6  -41.2 (VIOLATED)
   tracker.aw_line_q[23]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1051.9 1089.0  -37.1 (VIOLATED)
   tracker.aw_length_q[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1052.8 1079.8  -27.0 (VIOLATED)

The worst path starts at a bit of the AW queue's read pointer, which fans out through a buffer to 42
loads (82 ps), selects the entry index at the head of the allocation-order queue (about 240 ps), fans
the index out to the 48-way selection of the entry's 33-bit line (about 380 ps with its buffers) and
ends in the selection itself (about 300 ps). The two 48-way selections in one cycle were already the
reason for the thin margin noted in the record of the 48-entry placement.

The head index is now a register. It follows the read pointer, takes the entry that the queue holds one
place ahead when an address is loaded, and takes an allocation directly when it is written at the slot
that the pointer will hold. The line then passes one 48-way selection in the cycle of the load. The
bench (12 runs) passes on the change, and the timing of the AW channel at the ports is unchanged.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - grid
     - WNS (ps, SS)
     - TNS (ps)
     - cells
   * - place-48-b
     - before this pass (ed3b87d)
     - first grid
     - +20.3
     - 0
     - 36,400
   * - place-48-c
     - power-on reset and FILL victim rule
     - first grid
     - -53.1
     - -510.8
     - 36,973
   * - place-48-d
     - and the head index register (657e3a8)
     - first grid
     - +45.1
     - 0
     - 36,974
   * - place-48-e
     - the same (56ff207)
     - grid fed from bump pads
     - +40.2
     - 0
     - 37,011

Placement figures use ideal clocks and estimated wires. Runs place-48-c and place-48-d were made with
uncommitted trees that differ from the named commits only as stated.
