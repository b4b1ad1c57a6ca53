r12: release 1.0
================

``signoff run --release`` on the layouts of commit 4420944, in the
project's own checkout, first of ``corr_slice`` and then of
``cedrela_corr``, whose levels, power, IR, DRC and LVS checks read the
slice's report of the first run. The release bars ask that nothing be open
in the sign-off's own items; the lock check compared the locked limits, and
the record check held the figures to ``runs/signoff.csv`` of run r11.

Report lines::

    SIGNOFF PASS corr_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cedrela_corr: 31 passed; not applicable: frozen, rebuilt, faults

The project's two open items (the boundary check and the mode switch bench
with delays) are its own rows in ``signoff/pending``, which sign-off does not
judge; they are listed in the README and the integration notes. The tag
``v1.0`` stands on the commit that adds this record; between 4420944 and it
only documents, run records and the passing of the kit's path to the flow
changed, so it builds the same layouts.
