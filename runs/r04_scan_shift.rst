R04: scan shift simulation of the placed netlist
================================================

``tests/scan/run.sh`` wrote the netlist of the placed database of run R02 (``3_place.odb``) and flushed a pattern
through all 16 chains in Icarus, zero-delay, with both clocks at 10 ns and ``scan_en`` and ``test_mode`` at 1. Each
chain got 898 bits (the longest chain plus 100: a walking 1, a walking 0, then random bits). Every scan output had
to show each bit, inverted once per SDFH stage, after exactly the chain's length, and 16 samples per chain compared
each flop with the position that the chain order file gives it.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops
     - result
   * - 0, 1, 3, 5, 7, 9, 11, 13
     - core_clk
     - 797 each
     - 898 bits intact, every flop in its listed position
   * - 2, 4, 6, 8, 10, 12, 14
     - core_clk
     - 798 each
     - 898 bits intact, every flop in its listed position
   * - 15
     - fab_clk
     - 119
     - 898 bits intact, every flop in its listed position

``scan: 16 passed, 0 failed``, in 291 s (most of it the simulation), 1.7 GB.

Bad inputs, each a scratch copy: a cut link in chain 4 at position 300 failed chain 4 (898 of 898 bits wrong); the
scan inputs of chains 2 and 5 crossed at position 50 failed both; two neighbouring flops of chain 7 swapped in the
chain order file failed chain 7 on the order samples. The last one first passed with one sample per chain, which
is why the check now takes 16. A swapped pair can still pass by chance, about once in 65,000 samples.

Not checked: clock domains (both clocks run in phase, so a chain mixing them would pass here; the floorplan check
traces each flop's clock), shift timing (zero-delay), capture with ``scan_en`` at 0, and the four reset synchronizer
flops, which are not on any chain.
