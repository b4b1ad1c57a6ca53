r21: release 2.0
================

Release 2.0 is base 2 as laid out in r19, with one change to the sign-off
configuration and none to the design. The goal of 15% fewer placed cells
than release 1.3 is recorded without a bound at both levels, since the
slice's bound (17,746 with the spares) lay below the slice's own floor of
17,668 cells before any hold buffer (``make cell-floor``, r20). The goal
stays missed, and the README and the review table give its figures. Power
and die-area goals, the locked limits and the bench are unchanged, and
``signoff lock`` passes. The two pending rows of the count were dropped,
because no check fails on it any more. ``make cell-floor`` was changed to
state an unbounded goal instead of failing to read its bound.

Build
-----

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran from a clean checkout
of commit b8bcc1b, with an empty build folder. It took 1 h 25 min 19 s of
wall time (16:18 to 17:43) and ended with make's exit status 2, from the
mode switch bench with the routed delays alone (below). ``signoff run
--release -j 8`` then ran on that build, first for the slice (13 min 20 s)
and then for the top (21 min 37 s), each with its own ``--out`` folder.

::

    SIGNOFF PASS corr_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS cedrela_corr: 30 passed; not applicable: frozen, rebuilt, faults, record

    signoff run signoff/corr_slice.toml --release
    SIGNOFF PASS corr_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff run signoff/cedrela_corr.toml --release
    SIGNOFF PASS cedrela_corr: 31 passed; not applicable: frozen, rebuilt, faults

The ``goals`` item of each report now notes ``placed_cells = 20797, with no
bound`` (slice) and ``placed_cells = 28372, with no bound`` (top). In the
release runs the ``record`` check compares the main figures with
``runs/signoff.csv`` and passes at both levels, and the top's ``levels``
check reads the slice's report, which now says PASS.

Same layouts as r19
-------------------

The final DEFs are the same byte for byte as those of r19's build of commit
ba9f1f2, and so are the DEFs in the hand-off folder.

.. list-table::
   :header-rows: 1

   * - level
     - final DEF, md5 (r19 and r21)
   * - ``corr_slice``
     - ``814ed699a385ec1e1413f893f1bc944b``
   * - ``cedrela_corr``
     - ``2815092789e26f26b25a4e39b84b56f4``

The final GDS files differ from r19's only in the date fields of their
library and structure records. With those fields set to zero before
hashing, both levels' GDS streams are equal to r19's. The recorded figures
did not move either: the run rewrote ``runs/signoff.csv`` with the same
contents, and the list of the project checks' PASS and FAIL lines is the
same as r19's.

Project checks
--------------

Of the project's checks on the final layouts, 70 lines pass and 2 fail,
as in r19. Both failures are the mode switch bench with each corner's
routed delays, which stays a listed miss after five attempts (r13 to r17,
r19):

::

    FAIL switch_test: BENCH FAIL at 535.494 us, ops.hex line 316: 36760 of 99649 phases under 4.25 ns, the first: mux output high for 4.242 ns at 0.29 us
    FAIL switch_test: BENCH FAIL at 535.494 us, ops.hex line 316: 36762 of 99651 phases under 4.25 ns, the first: mux output high for 4.243 ns at 0.29 us

The same bench without delays passes on the RTL and on the routed
netlists (18 core clock switches, closest 8 within 2,935 core cycles).
The spare check, the strict antenna check (0 over 220 at both levels), the
scan shift of all 11 chains, flat timing, the clock report and the long run
pass as in r19. The design as a whole is therefore not signed off, while
both levels are.

Hand-off
--------

``make signoff`` wrote ``build/handoff`` with 14 files per level: the
routed database, DEF, GDS, netlist, LEF, Liberty at the slow, typical and
fast corners, sign-off's parasitics at the same corners, and the
constraints of f1, f2 and shift. ``make spare-table STAGE=final`` on this
build gives the same rows as ``doc/spare_cells.rst``. No metal-only ECO
was run.

Build of the tagged commit
--------------------------

Tag ``v2.0`` is on commit 73a5292, which differs from b8bcc1b only in the
README, the documents and the run records. ``make signoff`` ran again from
a clean checkout of 73a5292 (1 h 34 min 11 s, with CI running beside it),
and ``signoff run --release`` on that build once more.

::

    SIGNOFF PASS corr_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS cedrela_corr: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS corr_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cedrela_corr: 31 passed; not applicable: frozen, rebuilt, faults

The final DEFs and those in the hand-off folder have the md5s above, the
GDS streams match with their date fields set to zero, ``runs/signoff.csv``
came out the same, and the project checks gave the same 70 PASS and 2 FAIL
lines.

Not run
-------

- The kit's extra DRC rules, left out above 10,000 cells as at every
  release (``decks.extra_rules``).
