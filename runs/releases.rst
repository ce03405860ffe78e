Releases
========

Each release is named by the commit that its ``make signoff`` ran in, a clean clone with an empty build folder, and
by the sha256 of the final database that the run built. The run record of each release gives its stages, figures and
the sign-off command's output.

.. list-table::
   :header-rows: 1

   * - Release
     - Built from commit
     - Final database (sha256)
     - Sign-off command
     - Record
   * - 1.0
     - 7b0e2a9 (figures in the README of a885caf)
     - 7b53b6760b221793...
     - SIGNOFF OPEN, 29 passed, outline goal open
     - ``release_1_0.rst``
   * - 1.1
     - 35cee59, fast-forwarded to e220a8d during detailed routing by commits that changed records only (figures in
       the README of 15f41af)
     - 49f8040fccbc7f66...
     - SIGNOFF OPEN, 29 passed, outline goal open
     - ``release_1_1.rst``

   * - 1.2
     - 10393ed, fast-forwarded to the sign-off configuration, record and own-check repairs that the layout needed,
       none of them a flow stage's input (``release_1_2.rst``)
     - 34113b8f59c01469...
     - SIGNOFF OPEN, 29 passed, outline goal open
     - ``release_1_2.rst``

A clean checkout of 981d157, whose flow inputs are those of 35cee59, ran ``make signoff`` with an empty build folder
on an otherwise idle machine in 172 minutes and rebuilt the release 1.1 database to the byte, with the same verdict
and figures. Its sign-off report gives the port skew as 44.4 ps, the larger of the two clocks (``ring_clk``), where
the release 1.1 README gave 43.4 ps for ``core_clk``.

Before release 1.2, ``make signoff`` in a clean clone of 6b68efc stopped in the timing ECO stage after 179 minutes
(``spare_cells.rst``).
