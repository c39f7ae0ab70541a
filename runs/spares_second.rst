Spare groups for revision A1
============================

The layout run route-t6-5 placed the redesigned spare groups on the netlist that keeps the A1 nets whole,
and the spare report (``make signoff-spares``) measured them on the routed design. The run before is
signoff-4, whose spare report failed on share.

In signoff-4 the groups stood on one grid over the whole outline, 12 by 10 points at 191.9 by 184.1 um,
each of about ten gates. The points that fell on free rows gave 104 groups of 104 um2, 3.26% of the cell
area, and the north band and the macro channels held none. Two scan flops of 26.3 um2 each are most of a
group, so the share follows the number of groups. The grid is now laid over each band between the macro
rows, with columns of groups along the channels, and a group's gates are cut to four in the bands and two
in the north band and channels. The gates that the A1 change needs stand in two groups of their own
beside the nets that they join, and the spare report maps each of them onto a spare.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-4
     - route-t6-5
   * - groups
     - 104
     - 97 (60 band, 35 north band and channel, 2 for A1)
   * - spare flops
     - 208
     - 198
   * - spare area (um2)
     - 10,800
     - 7,032
   * - share of cell area
     - 3.26%
     - 2.06%
   * - widest spacing to a neighbour (um)
     - 192.9
     - 194.6
   * - farthest cell from a group (um)
     - 132.6
     - 135.1
   * - groups in the north band and channels
     - 0
     - 35
   * - A1 cells mapped within 300 um
     - not checked
     - 49 of 49, farthest 98.9 um

::

   spare report: 97 groups, 7032 um2 of 341701 um2 cell area (2.06 %)
   spare report: widest spacing to a neighbour 194.6 um (group 71), farthest cell 135.1 um from a group (_40326_)
   spare report: cells by type: a21o_1 7, a21oi_1 66, conb_1 97, inv_1 102, nand2_1 104, nand3_1 2, nand4_1 6, nor2_1 66, nor3_1 1, sdfxtp_1 198, xnor2_1 1
   spare report: A1 part port at (1247, 686) um
   spare report: A1 part squash at (1280, 792) um
   spare report: A1 part flags at (1423, 721) um
   spare report: PASS

The packer's status logic lies in the middle band beside the data row, 150 um from the port-0 arbiter,
not in the stream band, so the flag flops sit on core_clk leaves of the middle band. The squash term is
99 um from the nearest band group. The mapping check failed as it must on a part that asks for thirty
flops beside the packer (``spare-map-cases``: the last three lie 415 to 427 um away).

Not checked here: the A1 logic is mapped onto spares but not yet connected, so its timing on these
places is unknown.
