CI from an empty build folder
=============================

``.ci/run`` used to link ``build/`` to a fixed folder under ``/var/cache``
that survived from one CI run to the next on the same machine. A second run
then reused the first run's synthesis and placement wherever the content
stamps matched, so a missing install step or a stage that works only on a
warm build could pass.

Fix
---

``.ci/run`` now makes a new folder for each run with ``mktemp -d`` under
``/var/cache/grus-smd-ci/``, links ``build/`` to it, prints how many files it
holds at the start, and removes it at exit. A checkout whose ``build/`` is a
real folder is refused, and a link that was there before is put back.

Run
---

The run was made from a clean clone of commit ``c4c8bde`` in ``/tmp``,
with the environment cleared but for ``PATH``, ``FLOW_HOME``, ``PDK_ROOT``
and ``PYTHON_EXE``, and ``HOME`` set to a new, empty folder::

    ci: installing packages
    ci: building in /var/cache/grus-smd-ci/build.RugUyN, 0 files at the start
    ci: make ci
    N/A   lock         (no locked limits beside the clone, so nothing was compared)
    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        14 of 14 items passed, 41 s
    PASS  coverage     3 of 3 items passed, 42 s
    PASS  mutants      2 of 2 items passed, 113 s
    check_floorplan: PASS
    (equivalence check) Verdict: EQUIVALENT (exit 0)
    SIGNOFF PARTIAL smd_slice (not signed off): 4 passed; not applicable: lock; ...
    ci: every step passed

    real    4m11.444s

The whole test command took 4 minutes 11 seconds on 8 threads, inside the
20-minute aim, and the folder was gone after the run. The same run from a
clean clone of commit ``a76dc4b``, the release record, passed as well in
4 minutes 53 seconds (``ci: building in /var/cache/grus-smd-ci/build.dh3MM1,
0 files at the start``, ``ci: every step passed``), and again left no
folder behind. The lock check stands
not applicable in a clone that has no locked limits beside it, as in any CI
checkout. The early sign-off on the placed DEF is the last ``SIGNOFF
PARTIAL`` line, which is how a run with ``--early`` ends when it passes.

Release 1.1
-----------

The same run from a clean clone of commit ``d7cf0fe``, the record of
release 1.1, with ``HOME`` set to a new, empty folder, passed in 3 minutes
44 seconds::

    ci: building in /var/cache/grus-smd-ci/build.EI5MfL, 0 files at the start
    PASS  design       14 of 14 items passed, 4 s
    PASS  bench        14 of 14 items passed, 33 s
    PASS  coverage     3 of 3 items passed, 33 s
    PASS  mutants      2 of 2 items passed, 101 s
    check_floorplan: PASS
    ci: every step passed

CI stops at placement, so it does not run the window stage, the metal-only
check or the top trial. Those run in ``make signoff`` (`release_1_1`_).

.. _release_1_1: release_1_1.rst

The same command on a clean clone of ``e58f93f``, after release 1.2, with
an empty ``HOME`` and a new build folder, passed in 4 minutes 47 seconds,
the lock check now comparing the window stage's and the grade's locked
limits too::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        14 of 14 items passed, 49 s
    PASS  coverage     3 of 3 items passed, 50 s
    PASS  mutants      2 of 2 items passed, 135 s
    ci: every step passed

CI builds only release 1.1's flow through placement. The grade's layout
and every sign-off configuration run in ``make signoff`` (`release_1_2`_).

.. _release_1_2: release_1_2.rst

From release 1.3 on, CI also makes the patched copy of the RTL, runs the
four-state run on it and sign-off's function checks of ``smd_slice_power``
(lock, design, bench, coverage, mutants), so the patch is tested at every
landing. The command on a clean clone of ``72ac98f``, with an empty
``HOME``, only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` in
the environment, and a new build folder, passed in 8 minutes 34 seconds::

    power-rtl: build/power/rtl/files.f lists 15 files
    XCHECK PASS
    PASS  bench        14 of 14 items passed, 51 s
    PASS  mutants      2 of 2 items passed, 164 s
    SIGNOFF PARTIAL smd_slice_power (not signed off): 5 passed; not run: gatesim, ...
    ci: every step passed

The same command on a clean clone of ``e71b365``, after release 1.3 and
the change to ``check-releases``, passed in 6 minutes 20 seconds. The
ECO's layout and its sign-off run only in ``make signoff``
(`signoff_1_3`_).

.. _signoff_1_3: signoff_1_3.rst

From release 1.4 on, CI also makes the doubly patched copy of the RTL,
runs the four-state run on it and sign-off's function checks of
``smd_slice_lp``. The command on a clean clone of ``168857d``, with the
same environment and a new build folder, passed in 9 minutes 55 seconds::

    lp-rtl: build/lp/rtl/files.f lists 15 files
    XCHECK PASS
    PASS  bench        14 of 14 items passed, 39 s
    PASS  coverage     3 of 3 items passed, 40 s
    PASS  mutants      2 of 2 items passed, 195 s
    ci: every step passed

The register-gated layout and its sign-off run only in ``make signoff``.

The same command on a clean clone of ``1c7525f``, after release 1.4 and
the change to ``check-releases``, passed in 11 minutes 23 seconds.

Release 1.5 changes no step of CI: the power-driven layout, its power test
and its sign-off run only in ``make signoff``. The command on a clean
clone of ``1ddc5ad``, with the same environment and a new build folder,
passed in 10 minutes 25 seconds, and on a clean clone of ``ec31d47``, with
``check-releases`` holding release 1.5's layout and while the release run
shared the machine, in 12 minutes 37 seconds.
After the release run of 1.5, the command on a clean clone of
``b39205c``, with the same environment and a new build folder, passed in
11 minutes 32 seconds.

Release 1.5.1 adds the four-state run on the RTL and its planted faults,
the assertion fault on the doubly patched copy, and the gate activity check
with its planted enables. The command on a clean clone of ``fb34ef2``, with
the same environment and a new build folder, passed in 15 minutes 25
seconds, while other checks shared the machine::

    xcheck-faults: every planted fault failed without a pass line
    GATE ACTIVITY PASS: 158 gates in 16 groups, none over its figure in 2 runs (power_test, workload)
    gate-activity-open: all 4 cases failed on their groups
    PASS  mutants      2 of 2 items passed, 300 s
    ci: every step passed

The mutants checks take about twice as long as in release 1.5, because the
testbench's ``apb`` run reads every table word twice.

On the commit that records ``signoff_1_5_1`` (``9c30d68``), with the
testbench's offset test in, the command on a clean clone passed in
14 minutes 48 seconds, while the release run of 1.5.1 shared the machine.

Release 1.6 adds the compact derivative's make includes, which CI reads
but does not build. The command on a clean clone of ``580f8b1``, with the
same environment and a new build folder, passed in 14 minutes 19 seconds,
while the record run of 1.6 shared the machine.
After the record run, the command on a clean clone of ``18bd0f2``, with
the release digests of 1.6 in, passed in 14 minutes 50 seconds, while the
release run of 1.6 shared the machine.

With the testbench's narrowed APB output check after ``presetn`` and the
interface's new wording, the command on a clean clone of ``6c3c823``, with
the same environment and a new build folder, passed in 16 minutes
55 seconds, while testbench runs shared the machine::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        14 of 14 items passed, 63 s
    PASS  mutants      2 of 2 items passed, 207 s
    ci: every step passed
