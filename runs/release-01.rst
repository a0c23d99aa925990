release-01: the release run of the sign-off command
===================================================

In the clean clone of commit ``a37afb4``, after ``make signoff`` (signoff-08) and ``make views`` (views-03),
``signoff run signoff/ldpc_decoder.toml --release`` ran in 777 s::

    PASS  mutants      2 of 2 items passed, 767 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ldpc_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars of the command hold: every one of its checks passes on the release layout, with the figures of
signoff-08, and the record check finds them within 2% of ``runs/signoff.csv``. The project's own checks are not part
of the command. Two of them fail and stand in ``signoff/pending``: the partial-load ratio (42.7% against 40%,
checks-03) and the match of the Liberty views with flat timing (24 figures beyond 5 ps, views-03). The block is
therefore released as 1.0 but not signed off on the partial-load target.

Every figure of the README's table was compared with signoff-08, checks-03, views-03 and this run, and agrees.
