Partition clock tree with the macro gates on the register tree
==============================================================

The first clock tree of ``ecmp_partition`` left the ten SRAM and regfile
clocks on their clock-gate nets. The tree builder then built a separate tree
for the gates that feed the macros and balanced the register tree against it
with a chain of eight delay buffers at its root. The branches of the other
clock gates got six. The two chains scale differently between the corners, so
that the gated command registers were 31 ps early at SS and 53 ps late at FF
against the register that the port budgets refer to:

.. code-block:: text

   clock: 4_cts ss registers: 2296 pins, insertion 314.1 to 378.7 ps, mean 341.0 ps, skew 64.6 ps
   clock: 4_cts ff registers: 2296 pins, insertion 162.6 to 216.8 ps, mean 197.8 ps, skew 54.2 ps
     10.14  114.61 ^ clkbuf_regs_0_core_clk/Y (BUFx12f_ASAP7_75t_L)       after delaybuf_12 to _19
     17.20  177.88 ^ _24219_/GCLK (ICGx1_ASAP7_75t_R)                     after delaybuf_0 to _5
   flow: 5_1_grt: setup WNS -37.8 ps, TNS -76.1 ps, hold WNS -23.4 ps

Hold repair at FF put four buffers on each ``table_data`` input, and those
failed setup at SS. The clock pins of the macros are now taken off their gates
while the tree is built, so that no macro tree and no delay buffers are made.
After the tree, each pin goes back on its gate, and the gate is moved to the
nearest branch one level above the register leaves and sized from ICGx1 to
ICGx4, because a macro clock pin is 25 fF. Hung two levels up, the gates were
farther from their branch and the macros were clocked 120 ps late at SS, so one
level was kept.

.. list-table::
   :header-rows: 1

   * - Tree
     - Registers SS mean / skew (ps)
     - Registers FF mean / skew (ps)
     - Macros SS / FF mean (ps)
     - Global route WNS / hold (ps)
   * - Macro tree with delay buffers
     - 341.0 / 64.6
     - 197.8 / 54.2
     - 340.5 / 166.8
     - -37.8 / -23.4
   * - Gates on the register tree, ICGx4
     - 250.6 / 83.5
     - 143.5 / 46.4
     - 297.3 / 164.4
     - -35.4 / +0.4

The skew at SS includes the macros, which are clocked about 45 ps after the
registers there and 20 ps after them at FF. The remaining setup miss at global
route is a single path from ``table_valid`` through nine gates to
``hit_ready_reg``, which the broadcast budget of 400 ps inside the partition
does not cover.
