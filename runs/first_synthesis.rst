First synthesis and the memory depth
====================================

Both levels were synthesized at full size with ``flow/synth.tcl`` (Booth
multipliers, Kogge-Stone carry chains, ABC speed script onto the LVT slow
Liberty) from the RTL of commit dbc52c8, by ``make synth-path`` and
``make synth-top``. The figures come from ``reports/synth_cells.txt`` of each
level.

=====================  ============  ============  ======  =======  =========
level                  planned       synthesized   flops   buffers  ceiling
=====================  ============  ============  ======  =======  =========
``dpd_path``, depth 1  about 26,000  47,714        4,304   3,961    52,000
``stilbite_dpd`` own   about 16,000  26,468        2,080   2,262    32,000
=====================  ============  ============  ======  =======  =========

Depth 2 was counted from the same RTL with ``MEMORY_DEPTH`` set to 2 in a
scratch copy of the package: 70,631 cells for the partition, over its
ceiling, and 27,788 cells for the Gram engine alone (Booth, plain ABC), against
12,050 at depth 1. A plain area mapping (``synth -flatten``, ``abc -liberty``
onto the RVT slow Liberty) gave 30,925 and 46,991 partition cells at depths 1
and 2, so the mapping for delay accounts for about 17,000 of the partition's
cells.

``MEMORY_DEPTH`` is therefore 1, the value that comes nearest the planned sizes
at both levels. Both levels stay above their planned counts at depth 1. Much of
the difference is the delay mapping and the pipelining that 1228.8 MHz needs
at the slow corner, and none of it is padding. The counts stay under the
ceilings of the limits (and under the 1.5 times that sign-off's ``size``
allows), so they are recorded here and in the README as a miss against the
plan's estimate, not as a sign-off failure.
