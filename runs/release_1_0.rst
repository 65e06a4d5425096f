Release 1.0: the release run
============================

The release run is ``signoff run signoff/alness_trk.toml -j 11 --release`` on the checkout of
4132a87, whose ``build/flow`` is r19's flow and ECO build (``r19_port_buffers.rst``). That
commit holds ``runs/signoff.csv`` from r19's ``--record`` run and an empty
``signoff/pending``. The release bars apply and nothing may be open. It took 42 min 20 s::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 220 s
    PASS  electrical   19 of 19 items passed, 540 s
    PASS  slack        39 of 39 items passed, 547 s
    PASS  routing      6 of 6 items passed, 1377 s
    PASS  ir           2 of 2 items passed, 1822 s
    PASS  lvs          12 of 12 items passed, 2301 s
    PASS  rtl          7 of 7 items passed, 2373 s
    PASS  drc          3 of 3 items passed, 2524 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS alness_trk: 30 passed; not applicable: frozen, rebuilt, levels, faults

Beyond r19's run, the release run compared the project's copy of the locked limits with the
locked one (``lock``) and r19's recorded figures with its own (``record``, 22 figures within
2%). As at any release of over 10,000 cells, the kit's extra DRC rules were not run, and
density was not checked. Not applicable: ``frozen`` (nothing is frozen), ``rebuilt`` (no
committed view), ``levels`` (no hardened block inside) and ``faults`` (no project fault is
listed).
