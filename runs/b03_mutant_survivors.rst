Bench sections for the last mutant survivors
============================================

The sign-off runs of the signed-off build caught 26 of 30 mutants at the top
and 28 of 30 in the partition, and 18 of 20 and 14 of 20 in control logic.
Each survivor was traced through the RTL to the ports. Three of them change
something that the interface specification defines, and the bench now looks
there. The new checks catch a fourth as well.

Top mutant 7 clears bit 22 of the stored queue-depth average. No run sent
a sample above 5,000, so no average came near that bit. The ``quality`` run
now sets both sources' thresholds to 14,000 to 26,000 and sends four samples of
65,535 to port 36 on the depth bus and port 40 on the load bus. The levels go
to 8,191, 15,359, 21,631 and 27,119, so both ports end at band 7 and new
flowlets of groups 9 and 10 must keep off them. Without bit 22 the fourth level
is 12,783, below every threshold.

Top mutant 3 and partition mutant 3 change when the flowlet sweep forces a
write slot. No run checked the forced slots, which come only when one regfile
is kept busy for 64 cycles in a row. The ``flowlet`` run now starts by offering
every pipe a dynamic hit on regfile 1 in every cycle. Because the four
partitions see the same busy read ports from the same reset, the bench requires
their ``hit_ready`` to agree in every cycle. The sweep must read all 128 rows of
regfile 1 within 32,768 cycles, and under this traffic it can read that
regfile only in a cycle that ``hit_ready`` leaves empty, so every pipe must
show at least 128 such cycles in that time. The real RTL gives them in 17,447
cycles, one every 136 cycles.

.. code-block:: text

   [26141] PASS sweep slots under hits on one regfile: hit_ready low in 128 128 128 128 of 17447 cycles, at least 128 needed on every pipe
   [9179] PASS bands of large averages: new flowlets of groups 9 and 10 kept off ports 36 and 40 in all partitions, at band 7 from averages above 16,384

Each new check failed on a mutated copy of the RTL at seeds 1, 2, 3, 7 and 11,
and all twelve runs passed on the real RTL at the same seeds.

.. code-block:: text

   ERROR [cycle 9116] pipe 0: hit accepted at 9108, group 9      , hash_a bcefb6d3 hash_b 0176a258: got 4024/24, expected one of 4025/25
   ERROR [cycle 8594] hit_ready 1101 differs between pipes offered hits on the same regfile in the same cycles
   ERROR [cycle 41461] sweep slots under hits on one regfile: hit_ready low in 0 0 0 0 of 32768 cycles, at least 128 needed on every pipe

The sign-off tool's top mutant 109 inverts bit 4 of the sweep's pause counter
and feeds the inverted bit back while the counter holds at zero, so the sweep of
``u_partition1`` is due for single cycles only and never forces a slot. The
lockstep check catches it as well. A hand-made copy that held the stored count
instead was not caught, because it reaches zero within the flowlet clear and
then counts exactly as the real RTL does.

Results
-------

``signoff run signoff/NAME.toml --only bench,coverage,mutants`` at commit
``a7b5125``. All twelve runs together take 4.1 s at the top.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules, before
     - All modules, after
     - Control logic, before
     - Control logic, after
   * - ``ecmp_top``
     - 26 of 30
     - 28 of 30
     - 18 of 20
     - 19 of 20
   * - ``ecmp_partition``
     - 28 of 30
     - 29 of 30
     - 14 of 20
     - 14 of 20

Coverage is unchanged: 100 % of lines and branches in the partition, 99.4 % and
99.6 % at the top.

Survivors left
--------------

The partition's mutants are placed in all four partitions at once, so a
comparison between pipes cannot see them. None of the survivors below was
proved equivalent; each reason is argued from the RTL.

.. list-table::
   :header-rows: 1

   * - Level and mutant
     - Why no port shows it
   * - top 2
     - regfile 0 of ``u_partition2`` reads the sweep row in every idle cycle,
       and neither the decision nor the sweep uses read data later than the
       cycle after its own read
   * - top 13
     - the load state SRAM is clocked on the falling edge, with address and
       data from flops that are already stable, so without delays it reads
       and writes the same words half a cycle early
   * - top 98
     - the port of queue slot 1 is written while that slot is invalid; the slot
       becomes valid only where its port is written, and is read only while
       valid
   * - partition 7
     - bit 31 of a command row is bit 31 of a descriptor or a member, which no
       lookup reads
   * - partition 95
     - a descriptor write caught by the core reset in its slot still lands;
       the distributor writes the same command again after the reset, and with
       both resets the specification lets a partition have written it or not
   * - partition 99
     - a ``table_valid`` in the single settle cycle lets ``hit_ready`` rise
       about eight cycles early, but the write slot still comes before the
       first hit, and the specification gives no exact rise time with a
       command held
   * - partition 104
     - the write port of regfile 2 is enabled in every cycle, with an all-zero
       mask whenever no real write is due
   * - partition 105
     - member macro 0 is also read on lookups of the other pair, and the
       registered pair select discards the data
   * - partition 106
     - the held command address follows the broadcast one a cycle late only in
       the ``table_valid`` cycle, and the distributor changes it only after
       every partition has acknowledged the last command
   * - partition 109
     - the sweep rests 32 cycles between rows instead of 64; the specification
       bounds the pass and the forced slot, not the rest

Gate-level simulation, which runs the same bench on the netlists, was not run
with the new sections. The RTL and the build are unchanged, so the other checks
were not run again.
