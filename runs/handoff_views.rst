Hand-off views checked against the block
========================================

Run handoff-1 is ``make handoff`` on the layouts of signoff-7 and signoff-a1-3 at commit 1fd8fbb, from an
empty build/handoff, in 5.5 minutes. Two checks were added to the hand-off of release 1.0 first: a
constraints check that compares every endpoint slack, and a check of each timing model against the flat
block. Building them found three faults in the views, all outside the sign-off command's scope, since the
command judges the block and not the files that the chip reads.

Faults
------

The hand-off constraints gave each port delay as a Tcl expression over a table of arrivals, so a flow
that reads SDC without Tcl could not take them. sta now reads those numeric constraints against the
routed netlist and writes them back with ``write_sdc``, so every port delay is one number with its clock
and every exception names its cells. The constraints check refuses any Tcl variable, expression or
control command, and compares every endpoint slack of the plain file with the numeric one.

The netlist without supplies left out the 50 antenna diodes, while each corner's SPEF names their pins.
Reading them together gave 200 warnings (instance ``ANTENNA_14:DIODE`` not found and so on), and the
diode load was lost from those nets. The diodes now stay in both netlists.

One file a mode took the slow corner's arrival for maximum delays and the fast corner's for minimum
delays. The sign-off command computes the reference in each corner's own session, so at the slow corner
the file set the minimum input delays 2 ns early. The new model check showed it first as a hold failure
at the slow corner in the flat block itself::

   s_axis_tvalid min: flat -0.9264 ns

There is now one file for each mode and corner, each with that corner's arrival for both bounds. The
slow corner's worst port hold slack became +0.652 ns (``m_axis_tready``).

Model check
-----------

The check times the flat block with the corner's SPEF and, separately, a top with one instance of the
corner's model, both under the corner's func constraints, and compares the worst setup and hold slack
at each of the 150 timed ports. In its first form the model's top had no derate, on the belief that
the models held it. Every output then came out about 5% of its clock-to-output delay too optimistic::

   m_axis_tdata[0] max: flat 7.9534 ns, model 8.2611 ns
   300 port slacks compared, largest difference 0.3574 ns at s_axis_tready (max)

The clock-to-output arcs hold nominal delays, and the setup and hold arcs hold the block's derated
paths. With the global derate in the top, as a chip applies it, the model matched as follows.

.. list-table::
   :header-rows: 1

   * - Corner
     - Most pessimistic (ns)
     - Most optimistic (ns)
   * - ss_100C_1v60
     - -0.0450 (``m_axis_tready``, setup)
     - +0.0032 (``thread_event[0]``, hold)
   * - tt_025C_1v80
     - -0.0181 (``s_axis_tvalid``, hold)
     - +0.0011 (``thread_event[1]``, hold)
   * - ff_n40C_1v95
     - -0.0105 (``s_axis_tvalid``, hold)
     - +0.0015 (``m_axis_tdata[16]``, setup)

A1 gave the same figures. The check allows 10 ps of optimism and 100 ps of pessimism. With the typical
model in place of the slow one it failed, as it must::

   FAIL m_axis_tdata[0] max: flat 7.9534 ns, model 10.9862 ns

The 45 ps at ``m_axis_tready`` was traced afterwards on the views of run handoff-2 (release 1.1). It
comes from one cell on that input's worst path, as the model writer times it. The path runs through eleven gates, most of them buffers and inverters added by repair, to the D input
of ``m_axis_tkeep[2]``. Flat, it needs 0.8914 ns before the clock (3.6024 ns of late data, 2.9639 ns of
early clock latency, 0.2529 ns of setup), and the model's setup table holds 0.9361 ns at the same slews.
The excess is the same within 0.3 ps over the whole table, stays with an ideal clock and without the
derate, so it is neither interpolation, port slew, clock latency nor derate.

A model written again from the same netlist, SPEF and constraints matched the table, while the same
session timed the path 44.7 ps faster. Holding the path's stages one at a time at their timed delays put
36 ps of it in the nand3 ``_23063_`` (B rising, Y falling) and 7.6 ps in the stages after it, through
that arc's slower output edge. The excess grows with the slew at B, as if the writer saw about 0.37 ns
there where the flat block has 0.22 ns, and its cause inside the writer was not found. sta reports the
flat setup and then the model's::

   0.0134    0.3525    0.4138   13.7692 v _23063_/Y (sky130_fd_sc_hd__nand3_1)
                      -0.2529   22.1375   library setup time
                      -0.9366   18.4897   library setup time
                                 7.3271   slack (MET)

The model stands, because the excess is on the safe side and does not depend on the slews that a chip
gives the port. At the typical corner the same arc puts 24 ps into the table, of which the check saw
13 ps at the port. The hold differences at ``s_axis_tvalid`` (11 to 18 ps) were not traced.

Other checks
------------

Every plain constraints file read without warning and gave the same 3,706 (func) or 8,682 (shift)
endpoint slacks as its numeric source. The constraints check failed, as it must, on the project's own
constraints, which source sdc.tcl, and on a copy of the slow func file with one output delay raised by
1 ns (``m_axis_tdata[0]``: 12.8174 against 13.8174 ns). The read-back of the models and abstract passed,
with 34,365 cells in the netlist, 50 of them diodes. The sign-off runs did not read these views, so
nothing that they judged changed.
