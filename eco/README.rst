Revision B changes
==================

This folder holds the two changes of revision B. Each is a patch of revision A's sources and a script on revision A's routed database. ``rtl/``, ``model/`` and ``tb/`` stay at revision A, and ``make`` applies the patches of the changes in ``REVB_CHANGES`` to copies in ``build/revb/``. Every patch is a unified diff that applies with ``patch -p1`` from the repository root, alone or with the other change's patch in either order. The rules of both changes are in the specification, section Revision B, and in the interface description.

===============================  ===================================================================================================================
file                             contents
===============================  ===================================================================================================================
``strong_pair.model.patch``      reference model: marks the strong-pair weight as built (``STRONG_PAIR_WEIGHT``) and adds its self-test
``overflow_flag.model.patch``    reference model: ``OverflowFlag`` and ``overflow_reads`` for ``STATUS`` bit 2, with their self-tests
===============================  ===================================================================================================================

Reference model
---------------

The committed model already weighs a strong-pair vote 2 when ``decode`` is called with ``revision="B"``, since ``tests/gen_cases.py`` writes ``expect_revb.hex`` that way. The flag patch therefore passes ``revision`` on to the vote passes only when ``STRONG_PAIR_WEIGHT`` is set, so that the flag-only model gives the votes of revision A. ``OverflowFlag(revision)`` models the flag one ``clk`` cycle at a time: ``cycle(drop, status_read)`` returns bit 2 as a read in that cycle captures it, and ``reset()`` stands for ``rst_n``. ``overflow_reads`` gives bit 2 of one read of ``STATUS`` after each record, for a case whose frames run one at a time. At ``revision="A"`` a patched model gives exactly the results of the committed one, and the flag reads 0.

You can try a patch on a copy and run the self-test::

    mkdir -p /tmp/revb/model && cp model/dcr_model.py /tmp/revb/model/
    patch -p1 -d /tmp/revb --fuzz=0 < eco/strong_pair.model.patch
    patch -p1 -d /tmp/revb --fuzz=0 < eco/overflow_flag.model.patch
    python3 /tmp/revb/model/dcr_model.py --selftest
