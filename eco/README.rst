Revision B changes
==================

This folder holds the two changes of revision B. Each is a patch of revision A's sources and a script on revision A's routed database. ``rtl/``, ``model/`` and ``tb/`` stay at revision A, and ``make`` applies the patches of the changes in ``REVB_CHANGES`` to copies in ``build/revb/``. ``make signoff`` also builds the flag-only variant in ``build/revb_flag/`` and judges it as the level ``dcr_revb_flag`` (``signoff/dcr_revb.toml`` with ``-D level=dcr_revb_flag -D revb=build/revb_flag``). After each variant's sign-off run it runs the project checks of ``make revb-checks`` on that variant, which ``scripts/README.rst`` lists. Every patch is a unified diff that applies with ``patch -p1`` from the repository root, alone or with the other change's patch in either order. The rules of both changes are in the specification, section Revision B, and in the interface description.

===============================  ===================================================================================================================
file                             contents
===============================  ===================================================================================================================
``strong_pair.model.patch``      reference model: marks the strong-pair weight as built (``STRONG_PAIR_WEIGHT``) and adds its self-test
``overflow_flag.model.patch``    reference model: ``OverflowFlag`` and ``overflow_reads`` for ``STATUS`` bit 2, with their self-tests
``strong_pair.tb.patch``         testbench: compares with ``expect_revb.hex``, adds the ``weights`` case to the run ``hist`` and the run ``strong_pair``
``overflow_flag.tb.patch``       testbench: expects ``STATUS`` bit 2 in every read of ``STATUS``, and adds the runs ``overflow``, ``overflow_clear``, ``overflow_race`` and ``overflow_resets``
``revb_bench_runs.json``         the bench runs that revision B's design description adds to those of revision A
===============================  ===================================================================================================================

Reference model
---------------

The committed model already weighs a strong-pair vote 2 when ``decode`` is called with ``revision="B"``, since ``tests/gen_cases.py`` writes ``expect_revb.hex`` that way. The flag patch therefore passes ``revision`` on to the vote passes only when ``STRONG_PAIR_WEIGHT`` is set, so that the flag-only model gives the votes of revision A. ``OverflowFlag(revision)`` models the flag one ``clk`` cycle at a time: ``cycle(drop, status_read)`` returns bit 2 as a read in that cycle captures it, and ``reset()`` stands for ``rst_n``. ``overflow_reads`` gives bit 2 of one read of ``STATUS`` after each record, for a case whose frames run one at a time. At ``revision="A"`` a patched model gives exactly the results of the committed one, and the flag reads 0.

You can try a patch on a copy and run the self-test::

    mkdir -p /tmp/revb/model && cp model/dcr_model.py /tmp/revb/model/
    patch -p1 -d /tmp/revb --fuzz=0 < eco/strong_pair.model.patch
    patch -p1 -d /tmp/revb --fuzz=0 < eco/overflow_flag.model.patch
    python3 /tmp/revb/model/dcr_model.py --selftest

Testbench
---------

The testbench patches are written from the interface description, section Revision B, and see the design at its ports alone. Each patch reads ``+revision=A``, which makes the patched bench expect revision A: the values of ``expect.hex`` and ``STATUS`` bit 2 at 0. Without it the strong-pair patch compares with ``expect_revb.hex`` and the flag patch expects the flag. With ``+revision=A`` the patched bench passes revision A's runs and its own on revision A's RTL.

The ``weights`` case runs within ``hist``, so that revision A's eleven runs and ``+test=overflow`` from ``revb_bench_runs.json`` keep the list at the sign-off limit of twelve runs, with both changes or with the flag alone. ``+test=strong_pair`` runs the case by itself. The runs and what they expect are described in ``tb/README.rst`` of the patched copy.

Both patches add a name to the ``case`` of known tests at the end of ``dcr_tb.sv``. Those two hunks carry one line of context on each side, so that they apply in either order.

You can try the testbench patches on a copy::

    mkdir -p /tmp/revb/tb && cp tb/* /tmp/revb/tb/
    patch -p1 -d /tmp/revb --fuzz=0 < eco/strong_pair.tb.patch
    patch -p1 -d /tmp/revb --fuzz=0 < eco/overflow_flag.tb.patch
