Release 1.1: the release run
============================

Release 1.1 carries the assertion for design review row S6 in ``trk_bit_sync`` and its fault
case. The release run is ``signoff run signoff/alness_trk.toml -j 11 --release --out
build/signoff_release`` on the checkout of 10cc63e, whose build is r20
(``r20_bit_sync_assertion.rst``). That commit holds ``runs/signoff.csv`` from r19's record
run, which r20's record run wrote again unchanged, and an empty ``signoff/pending``. It ran
beside r20's region report and took 18 min 54 s::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 116 s
    PASS  electrical   19 of 19 items passed, 301 s
    PASS  slack        39 of 39 items passed, 303 s
    PASS  routing      6 of 6 items passed, 540 s
    PASS  mutants      2 of 2 items passed, 829 s
    PASS  ir           2 of 2 items passed, 881 s
    PASS  lvs          12 of 12 items passed, 936 s
    PASS  rtl          7 of 7 items passed, 977 s
    PASS  drc          3 of 3 items passed, 993 s
    PASS  faults       1 of 1 items passed, 132 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS alness_trk: 31 passed; not applicable: frozen, rebuilt, levels

Against release 1.0, ``faults`` now applies and passes. The mutants check drew the same
mutants as r20's record run and left the same six survivors (15 and 19, and 95, 97, 104 and
106 in control). As at any release of over 10,000 cells, the kit's extra DRC rules were not
run, and density was not checked. Not applicable: ``frozen`` (nothing is frozen),
``rebuilt`` (no committed view) and ``levels`` (no hardened block inside).
