Project checks on bad inputs
============================

Each of the project's own checks on the final layouts was run once on an
input that it must refuse. The scan shift simulation is covered in the record
on the partition scan chains.

The clock report (``scripts/clock_report.tcl``) holds the mean insertion of
the port registers to within 50 ps of the mean of all registers, and at the
top the partitions' registers to within 50 ps of the top's. Run on the routed
partition with the window narrowed to 5 ps, it failed on the port registers,
and run on the top before the top had a final netlist, it refused to start:

.. code-block:: text

   clock_report: ecmp_partition ss port registers: 359 registers, insertion 129.0 to 273.2 ps, mean 242.1 ps, skew 144.1 ps
   clock_report: FAIL port registers sit -11.1 ps from the mean of all registers
   clock_report: FAIL build/ecmp_top/6_final.v is missing

The floorplan check (``scripts/check_floorplan.py``) now also reads final
layouts, and checks the channels between the partitions and the orientation
of every macro. A DEF of the placed top with ``u_partition3`` moved 3.456 um
east failed on the channel:

.. code-block:: text

   check_floorplan: channel 10.37 um between u_partition1 and u_partition2
   check_floorplan: channel 13.82 um between u_partition2 and u_partition3
   check_floorplan: 16 block chains joined to the ports
   check_floorplan: FAIL channel of 13.82 um between u_partition2 and u_partition3, at most 12.0 um

.. list-table::
   :header-rows: 1

   * - Check
     - Input
     - Result
   * - Clock report
     - routed partition, window 5 ps
     - FAIL, exit 1
   * - Clock report
     - top without a final netlist
     - FAIL, exit 1
   * - Floorplan check
     - placed top, one partition moved east
     - FAIL, exit 1
   * - Floorplan check
     - routed partition
     - PASS
