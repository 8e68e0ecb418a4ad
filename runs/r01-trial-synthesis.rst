Trial synthesis by thread contexts
==================================

The first synthesis of the full RTL was run at one, two and three thread contexts with the
settings that are signed off (slow corner, wires estimated from the technology LEF, registers
kept as written, clock gates kept). The RTL was the working tree shortly before commit
``f98d85d``, the first commit of every unit.

.. list-table::
   :header-rows: 1

   * - THREADS
     - Cells
     - Registers
     - Area with macros (um2)
     - Clock of 7.8125 ns
   * - 1
     - 92,722
     - 8,977
     - 2,291,053
     - missed by 0.03 ns
   * - 2
     - 154,225
     - 13,002
     - 3,055,812
     - missed by 2.23 ns
   * - 3
     - 210,566
     - 17,021
     - 3,743,689
     - missed by 4.37 ns

At two and three contexts the clock was out of reach, so synthesis relaxed the whole clock,
which inflates the counts. The worst path ran from the registered load result's sequence
number (``u_dcache.lres_seq[6]``) into the register file's write gating (data input of
``u_pipe.g_regfile[1].u_regfile.registers[893]``). Synthesis's own line for it is kept in the
document "Log excerpts".

The gating compared the load result's sequence number with the last-applied number and
ordered it against the five other write ports in the same cycle as the write. The compare was
moved a cycle earlier, onto registered inputs. After that fix, with the uncommitted RTL between
commits ``0a019d5`` and ``dc415ad`` (its changes were committed in ``dc415ad``):

.. list-table::
   :header-rows: 1

   * - THREADS
     - Cells
     - Registers
     - Clock of 7.8125 ns
   * - 1
     - 89,873
     - 9,276
     - met by 0.21 ns
   * - 2
     - 149,334
     - 13,369
     - missed by 0.03 ns
   * - 3
     - 207,247
     - 17,456
     - missed by 0.36 ns

A context costs about 59,000 cells, against the plan's estimate of 21,000, so two contexts give
about 149,000 cells instead of the planned 102,000. The planned size in the specification is
corrected to the measured count. ``THREADS`` stays 2, because the count is within the 150,000
cells that sign-off runs in one level at this node. The specification's ``cells``
setting (204,000) is not a planned size but the ceiling that the size check compares the synthesized
count with; the count is well within it.
