Metal-only ECO of Release 1.4
=============================

The files here, ``flow/metal_eco.mk`` and the ECO configurations under ``signoff/`` are Release 1.6's
ECO. The design's RTL now holds the flags, so the patches no longer apply and the build does not
include them. They run at commit 2aa4d27, and the rest of this file describes the tree at that
commit.

The STATUS error flags (Arles-L2T interface, Error flags) are added to the frozen Release 1.4 layout
by a metal-only ECO. The frozen design stays in ``rtl/``, ``tb/`` and ``tests/four_pipe`` as it was
released, so that make rebuilds the Release 1.4 database from them. The change stands here as
patches, which make applies to a copy under the ECO's build folder (``build/metal_eco/copy``).

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``registers.patch``
     - the register block's flags, their clear by a write of ``STATUS`` and their read
   * - ``testbench.patch``
     - the testbench's flag checks, the status mutants and their make targets
   * - ``four_pipe.patch``
     - the four-instance bench's check that both flags read 0 after its runs
   * - ``eco.mk``
     - the copy, the design file that the ECO's sign-off reads, and the benches on the copy
   * - ``tests/``
     - the flags' review benches and the ECO's spare and patch checks (``tests/status_flags.rst``)

A patch is applied with ``patch -p1`` and no fuzz, so one that no longer fits the frozen design
stops the copy (``make eco-patch-bad``). To change a patch, edit the copy and write the patch again
with ``diff -ruN`` against the frozen files.

The ECO's own flow is ``flow/metal_eco.mk``: it synthesizes the copy's register block, maps the
difference onto spare cells of the rebuilt Release 1.4 layout, and reroutes on M1 to M3. Sign-off
reads the copy through ``build/metal_eco/design.json``, which names the patched files in the copy
and every other file in the project, so that sign-off's planted faults still reach the design.

.. list-table::
   :header-rows: 1

   * - target
     - runs
   * - ``make eco-copy``
     - the patched copy and its design file
   * - ``make eco-bench``, ``make eco-four-pipe-release``
     - the testbench's runs and the four-instance runs on the copy
   * - ``make eco-signoff-function``
     - sign-off's design and bench checks on the copy (also in CI)
   * - ``make status-mutants``, ``make status-mutants-bad``
     - every term of the flags changed in turn on the copy
   * - ``make port-trace-compare``
     - Release 1.4's benches on the frozen RTL and on the copy, port by port
   * - ``make release``
     - the base rebuilt and held to its SHA-256, the ECO, its checks and its sign-off at both grades,
       and the hand-off
