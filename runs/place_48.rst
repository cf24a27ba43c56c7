Placement at 48 entries
=======================

The first synthesis gave 31,865 cells at 32 entries and 36,942 at 48, against an estimate of about 50,000.
Each entry costs about 317 cells. The parameter was set to 48, the value nearest the estimate, in commit
659a4de. The design was neither padded nor cut, and it stays about a quarter under the estimate.

At 48 entries the outline for 52% utilization is a die of 158.4 x 126.6 um. Two runs were placed. The
first (commit bdbf98d) ended with WNS -20.2 ps and TNS -129.8 ps at SS, all on ``tracker.aw_line_q``.
The second (commit ed3b87d, which changed only the APB handshake) ended with WNS +20.3 ps and no failing
endpoint. The 40 ps between them comes from placement alone, so the margin on these paths is thin.

The worst endpoints of the second run:

.. literalinclude:: place_48_endpoints.txt

These paths load the AW register from the entry at the head of the allocation-order queue: the queue's
read pointer selects an entry index, and the index selects the entry's line address, two 48-way
selections in one cycle. The clock tree and its repair brought the first run's successor to +5.1 ps (see
the clock-tree record). If routing loses that margin, the head index will be registered ahead of use.
