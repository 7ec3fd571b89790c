SRAM rows off the macro pitch
=============================

With the member pins clear of the worker boundaries, detailed routing of
``ecmp_partition`` no longer stopped, but it did not converge either. After
eight passes 55 markers were left, all of them at the pin edges of three
SRAMs: the lower descriptor SRAM and both SRAMs of the lower member pair.

.. code-block:: text

   violation type: Short
       srcs: inst:u_descriptor_table.g_macro\[0\].u_sram.u_macro net:u_descriptor_table.g_macro\[0\].u_sram.read_data\[3\]
       bbox = (17.7970, 2.1120) - (17.8000, 2.1360) on Layer M4
   violation type: Metal Spacing
       srcs: net:u_member_table.g_pair\[0\].g_side\[1\].u_sram.read_data\[39\] net:VSS
       bbox = (87.4910, 12.5520) - (87.5280, 12.6000) on Layer M4
   flow: 5_2_route: 55 routing violations

The same SRAMs one row up routed cleanly. The lower ones stood at the core
edge (y = 1.08 um), the upper ones on the 2.16 um macro pitch, which is where
the SRAM's M4 pins meet the M4 tracks. Off the tracks, the router reached the
pins with short jogs that ended in the SRAM's obstruction or next to its M4
supply pins. With 64 passes allowed it stayed between 33 and 38 markers from
the fourth pass to the 22nd, at about five minutes a pass, and was stopped.

The lowest SRAMs now start one macro pitch up (y = 2.16 um), and the core is
one pitch taller to keep the regfile row clear of the member pairs. The first
try without the taller core left a 1.4 um sliver between the keep-outs, which
the grid generator could not fill (PDN-0179).

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Core (um)
     - Detailed route
   * - Lowest SRAMs at the core edge
     - 103.14 x 127.44
     - 55 markers after 8 passes, 33 to 38 from pass 4 to pass 22
   * - Lowest SRAMs on the 2.16 um pitch
     - 101.52 x 129.60
     - 0 markers after 5 passes
