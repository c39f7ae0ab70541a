Router faults at the instruction macros' top-edge pins
======================================================

Cause
-----

The compact derivative's instruction macros (sky130_sram_2kbyte_1rw1r_32x512_8) are mirrored about x with
their top edge at y = 1408.40 um. Their signal pins on that edge are met4 rectangles 0.38 um wide from
y = 1407.34 um up to the edge. Below the pins the macro blocks met3 across nearly its whole width and met4
between the pins, up to y = 1407.78 um.

In this floorplan the met5 VSS strap at y = 1408.28 um (1407.48 to 1409.08 um) crosses the macros' top
edge. The grid step carries the VSS met4 straps of the north band down to that met5 strap, finds no room
for a via there and leaves them as stubs (94 warnings, tools/logs/router_faults.txt). The stubs are
10.6 to 11.2 um long and carry no current, because rows, and with them the first via, start at y = 1419.84 um.
Where a stub meets a pin, the grid stays 0.6 um clear of it, so the stub ends at y = 1409.00 um. This
happens at 18 straps, and 12 of them lie over a connected pin or within 0.30 um of it.

Above such a pin the router has 1.22 um between the macro's obstructions (1407.78 um) and the stub's end
(1409.00 um) to bring the wire in from a neighbouring column, with a met4 jog or with a via from met3.
Either shape is 0.30 um wide and needs 0.30 um to each side, so its centre must lie between 1408.23 and
1408.55 um. No track lies there: the met3 tracks are at 1407.94 and 1408.62 um, and the met4 grid at
1408.06 and 1408.98 um. The pin can then be reached only off the tracks. The signed-off layout does so
with a via at 1408.62 um beside the stub and a met4 jog inside the pin. Whether the router finds such a
way depends on where the net comes from, and in six trials it did not at the same four pins:

.. list-table::
   :header-rows: 1

   * - Marker (um)
     - Pin
     - Net
     - Layer
     - Against
   * - (276.12 1408.84) - (276.13 1409.00)
     - u_imem.u_slot0.u_macro din0[20]
     - net911
     - met4
     - VSS stub at x 276.12 to 277.72 um
   * - (975.32 1408.84) - (975.385 1409.00)
     - u_imem.u_slot1.u_macro din0[17]
     - net887
     - met4
     - VSS stub at x 975.32 to 976.92 um
   * - (1563.94 1408.84) - (1564.12 1409.00)
     - u_imem.u_slot2.u_macro addr0[1]
     - net784
     - met4
     - VSS stub at x 1564.12 to 1565.72 um
   * - (1675.53 1407.78) - (1675.91 1407.915)
     - u_imem.u_slot2.u_macro din0[14]
     - net866
     - met3
     - the macro's met3 obstruction, under the VSS stub at x 1674.52 to 1676.12 um

The first three are met4 jogs laid 0.16 um under a stub's end. The fourth is a via whose met3 pad lies
0.135 um above the macro's met3 obstruction. The markers of earlier trials (runs/compact_power.rst) lie
at or beside the same four pins.

Fix
---

When ``MACRO_TOP_STRAP_HALO`` is set, flow/pdn.tcl gives the SRAM macros a halo of that size on their top
side, and the core grid's straps keep that distance from the edge. Both macro rows are mirrored about x,
so the top edge is the pin edge in each. The stubs are then trimmed back to their first via, and the 18
straps start at y = 1419.60 um, 11.2 um above the pins. No other shape of the grid changes (18 of 71,121
shapes differ in trial vD's floorplan), and the grid warnings fall from 94 to 76. The other 38 stubs still
reach 0.02 um into the macros' outline, over no pin, and were left as they are.

The halo must leave room above a pin for one met4 jog on the nearest met3 track, with spacing to the
strap's end: 0.68 um (met3 pitch) + 0.15 um (half the met4 width) + 0.30 um (met4 spacing) = 1.13 um.
The setting is 2 um.

Only the compact and five-macro derivatives set it, each with the line
``export MACRO_TOP_STRAP_HALO = 2`` among the macro-row settings of flow/config_compact.mk and
flow/config_five_macro.mk. Without the setting the script gives the grid step the same commands as
before: the grid databases made with it from A0's and the 100 MHz grade's floorplans equal their stored
ones byte for byte, and A1 starts from A0's routed database. The floorplan stage is keyed on the
setting (tools/flow.mk). With the setting, the compact derivative's grid changes from the floorplan on,
and so does its placement (table below), so the level must be laid out and signed off again.

Strap check
-----------

checks/strap_ends.tcl reads the grid after the floorplan (``make compact-strap-check``, or
``pnr-strap-check`` at any level) and fails for every met4 supply strap that ends less than 1.13 um above
a connected pin on a macro's top edge and lies over the pin or within 0.30 um of it. It also fails when it
finds no supply straps or no such pins. ``make compact-strap-check-cases`` runs it on trial vD's grid,
made from tests/cases/router_faults/config_vD.mk, where it must fail, among others at u_slot0's din0[20].

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Result
   * - compact-router-vD without the halo, and the signed-off layout (build/compact/pnr)
     - FAIL at 12 pins, the four of the faults among them
   * - compact-router-vD-halo
     - PASS, 296 pins
   * - A0 and the 100 MHz grade
     - PASS, 296 pins each
   * - five-macro derivative, working floorplan of 11:03
     - FAIL at 7 pins of the data banks, PASS with the halo (360 pins)

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Grid
     - Router faults
     - Notes
   * - compact-router-vD (tests/cases/router_faults/config_vD.mk)
     - as signed off
     - 4 (3 on met4, 1 on met3) after 17 rounds
     - placement, trees, global route and routed database equal to the old trial vD's byte for byte;
       first global route 22,657 tracks over on 11,558 edges; setup WNS +1.50 ns, hold +0.13 ns
   * - compact-router-vD's global route, routed again
     - as signed off
     - 4 after 6 rounds
     - the same four pins
   * - compact-router-vD's global route, routed again
     - made again with the halo
     - 0
     - only the 18 stubs differ from the run above
   * - compact-router-vD-halo (tests/cases/router_faults/config_vD_halo.mk)
     - with the halo
     - 0, and 0 in the router's DRC check of the filled design
     - placement differs from vD's; first global route 21,388 tracks over on 11,316 edges; setup WNS
       +1.84 ns, hold +0.13 ns

The layouts were made with ``make compact-final COMPACT_LAYOUT_DIR=build/router_faults/vD
COMPACT_FLOW_CONFIG=tests/cases/router_faults/config_vD.mk LAYOUT_ROUTE_THREADS=4 LAYOUT_THREADS=4``, and
the same with vD_halo and config_vD_halo.mk.

Compact derivative with the fix
-------------------------------

With ``MACRO_TOP_STRAP_HALO`` set in flow/config_compact.mk the level was laid out again from its
unchanged netlist (compact-halo-layout-1, ``make compact-layout``) and signed off with ``--record``
(compact-signoff-7). Its grid differs from compact-signoff-5's in the 18 stubs alone, but the placement,
trees and routes all changed. The first global route exceeded the adjusted capacity by 981 tracks on
953 gcell edges, all with free tracks left, and detailed routing finished with 0 violations. The antenna
check left one data-row pin (u_dmem.u_lane1.u_macro addr1[8]) over the limit after routing its net again
and put a buffer beside it. The strap check passes on the level's grid (296 pins).

.. list-table::
   :header-rows: 1

   * - Figure
     - compact-signoff-5 (release 1.5)
     - compact-signoff-7
     - Goal or limit
   * - verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed (record renewed)
     -
   * - workload power at tt
     - 64.358 mW
     - 64.230 mW
     - at most 68.0 mW
   * - setup at ss, func and shift
     - +2.169 ns, +5.003 ns
     - +1.837 ns, +4.583 ns
     - at least +0.6 ns in func
   * - hold at ff, func and shift
     - +0.124 ns, +0.124 ns
     - +0.093 ns, +0.093 ns
     - repaired, 0.05 ns uncertainty
   * - die
     - 3,263,049.5 um2
     - 3,263,049.5 um2
     - at most 3,270,000 um2
   * - IR drop
     - 4.33 mV (0.240%)
     - 4.33 mV (0.240%)
     - at most 3%
   * - clock slew, port skew
     - 146.8 ps, 0.157 ns
     - 108.4 ps, 0.180 ns
     - at most 150 ps
   * - core_clk at the registers at ss, clock report
     - 2.921 ns mean, 0.162 ns spread
     - 3.084 ns mean, 0.195 ns spread, macro pins 3.077 to 3.328 ns
     - within 0.25 ns
   * - spares
     - 63 groups, 2.07%, 183.9 um
     - 63 groups, 2.06%, 183.5 um
     - about 2%, at most 200 um apart
   * - scan chains
     - 1,441, 1,440, 1,440, 1,440
     - 1,441, 1,440, 1,440, 1,440
     - within one flop

The project's own checks pass on the new layout: equivalence of the routed netlist with the patched RTL,
scan shift through all four chains, the four-state reset check, the spare report and the clock report.
The power breakdown gives 10.216 mW for the macros, 7.184 mW for the clock network, 7.765 mW for the
flops and 9.065 mW for combinational cells.

Release 1.6's run compact-signoff-8 built this layout again from a clean checkout of commit 3b3cf4d and
gave SIGNOFF PASS with the same figures to the last digit (runs/release_1_6.rst).

Failed or not checked
---------------------

- The first build of vD ran placement again inside the global-route stage, after flow files had changed
  in the checkout during the build. The flow is called there with the routing stages' parasitics, and the
  placement came out different from the trial's. That layout routed clean and was not the trial, so vD
  was built again in an empty folder. A build of trial d45 at the same time also routed clean and was not
  looked into further.
- In the first build of vD_halo, made before the antenna hook gained its buffer (e71668b), one data-row
  pin (u_dmem.u_lane1.u_macro addr1[8]) stayed over the sign-off antenna limit. The second build, whose
  results are the ones above, ran with that commit's hook, which put a buffer beside the pin. The fixed
  layout's clean antenna result therefore rests on that buffer.
- Trial vD's fixed layout was not signed off; the compact derivative's own layout with the fix was
  (compact-signoff-7, above), and its IR drop is unchanged.
- Why the grid step keeps stubs without a via at all, while it trims them once the halo is set, was not
  looked into.
