Function checks of the ECO's RTL in CI
======================================

Release 1.3 ships ``rtl/`` with ``eco/link_restart.patch`` applied by ``make
eco-rtl``, and only the ECO's configurations (``signoff/*_eco.toml``) name that
patched copy. CI ran sign-off's function checks (lock, design, bench, mutants,
coverage) on the base configurations alone, so a change to the patch or to a
bench that broke the locked bench, the mutant score or the coverage on the
shipped RTL would have passed CI and shown only at the next ``make signoff``.

CI now has two more steps, ``function-clutter_partition_eco`` and
``function-presence_engine_eco``, which run ``make
ci-function-LEVEL_eco``. That target makes ``eco-rtl`` first and then runs
the same ``--only lock,design,bench,mutants,coverage`` on the ECO's
configuration. The base steps stay, since ``make`` still builds the base
layouts from ``rtl/``.

Run time
--------

The first clean clone (commit b61bb63) ran the new steps after the base ones
and passed all 37 steps in 2,127 s (35.5 minutes), over the 30-minute aim.
The four function steps took 1,547 s of it in a row, and the top's mutant
check is most of each top step (662 s of the ECO top's 663 s in a run of its
own).

The ECO's two steps now run as a second chain beside the base's two, each
sign-off run at six threads, so 12 of the 15 cores are busy, and the flow,
started at the beginning, has ended by then. A failure in that chain counts
as a failed step, as before (seen with a stand-in ``make`` that fails
``ci-function-presence_engine_eco``: ``36 passed, 1 failed``). The clean
clone of commit 481d104 passed all 37 steps in 1,397 s (23.3 minutes),
within the aim. Its two chains ended after 786 s (base) and 815 s (ECO).

=============================== ======================= =======================
Clean clone                     b61bb63 (in a row)      481d104 (side chain)
=============================== ======================= =======================
Steps passed                    37 of 37                37 of 37
Whole run                       2,127 s                 1,397 s
function-clutter_partition      149 s                   155 s
function-presence_engine        619 s                   631 s
function-clutter_partition_eco  133 s                   138 s
function-presence_engine_eco    646 s                   677 s
Four function steps, wall       1,547 s                 about 815 s
=============================== ======================= =======================

Figures of the new steps
------------------------

Both ECO configurations end ``SIGNOFF PARTIAL``, with five checks passed in
the working build and four in the clean clones, where lock is not applicable.
The lines below are from the working build's runs, and the clean clone of
481d104 gave the same counts and set-asides:

::

    clutter_partition_eco
    PASS  bench        7 of 7 items passed, 18 s
    PASS  coverage     3 of 3 items passed, 22 s
    PASS  mutants      2 of 2 items passed, 132 s
            all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
            control: 100 % (at least 70), 20 of 20 caught (2 others proved equivalent, 3 set aside)
    presence_engine_eco
    PASS  bench        7 of 7 items passed, 42 s
    PASS  coverage     3 of 3 items passed, 56 s
    PASS  mutants      2 of 2 items passed, 662 s
            all: 86.667 % (at least 85), 26 of 30 caught (4 others proved equivalent, 1 set aside)
            control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

Coverage is 98.7% of lines and 94.1% of branches in the partition and 98.9%
and 96.8% in the top. The partition's survivors are 18, 19 and 20, those of
record 026, and mutants 92, 93 and 103 of control logic are set aside by the
command's rule (idle RAM pins, unused reads, word order or scan mode) and
redrawn. The top's survivors are 13, 20, 26, 33, 97, 100 and 107, those of
record 027, each with the test that was seen to fail with it (Checks beyond
sign-off, Mutant survivors). The lock check gives not applicable in a clone
with no lock files beside it (``there is no ../shared/lock, so nothing was
compared``), and passes in the working tree.

The frozen check again
----------------------

The top's ``tool:`` rows were tried again on the ECO layouts of the working
build, whose ECO partition and ECO top GDS equal release 1.3's (MD5 ef981bad
and 93724543). ``signoff run signoff/presence_engine_eco.toml --only
frozen,goals`` stops as before with ``frozen.start is the final layout
itself``, so the rows stay.
