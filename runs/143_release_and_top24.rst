=======================================================
143: release 2.0 and a partial proof for top 24
=======================================================

Release 2.0
===========

After run 142 gave SIGNOFF PASS at every level of every revision with every project script
passing, ``signoff run --release`` ran once on each of the five configurations, in the
project's checkout on the databases that run 142 built from commit ff65fa7. A release runs
every check, compares the lock with the locked limits and the main figures with
``runs/signoff.csv``, and allows nothing open. ``signoff/pending`` was empty.

========================  =============================  ====================
configuration             verdict                        wall time
========================  =============================  ====================
``scale_engine``          SIGNOFF PASS, 29 checks        27 min (4 threads)
``tld``                   SIGNOFF PASS, 30 checks        53 min (6 threads)
``scale_engine_eco2``     SIGNOFF PASS, 30 checks        23 min (4 threads)
``tld_eco1``              SIGNOFF PASS, 31 checks        47 min (6 threads)
``tld_eco2``              SIGNOFF PASS, 31 checks        36 min (8 threads)
========================  =============================  ====================

Each run passed ``lock`` and ``record`` as well, so the figures of run 142 stand. The engine
and the top ran side by side, then the eco2 engine beside the eco1 top, then the eco2 top
alone. Release 2.0 is commit ff65fa7, the commit that run 142 built. Later commits change
only documents, records and the formal proof below, none of which the layouts read.

Top 24, in part
===============

Top 24 holds bit 13 of the prune unit's target at 1 in its zero test, so the unit never takes
the zero-target case and gives the search's result plus 1. After a search on a target of 0
that is 1 instead of 0. The two thresholds differ only on a record with a score of 0, and a
record with hits cannot hold one, because every candidate adds a response of at least 1.
``make formal`` now proves this in three tasks of ``prune_threshold`` (see the formal checks'
description): the response rule on the engine's back end, the record rule on the whole map
with its macros modelled as memories, and a zero target giving 1 against the original
threshold units through the record update under that rule. A threshold of 2 in the same
harness fails at step 2. The tasks take about 15 s.

The proof's mutation was written from the survivor's description before the mutant list was
read, and it is narrower than the survivor. When the target changes to 0 after a search, the
survivor keeps the old search's result plus 1 until the next frame marker starts a new search.
Whether a sweep can use a threshold in that window depends on when commits apply, which the
harness leaves free, so top 24 stays open.

The project's CI passed on a clean clone of commit f968067, which holds the new proof, with an
empty ``HOME``: 12 steps passed in 19.1 minutes.

``make formal`` passed every task in the project's checkout (every prove, rule, response,
steps and link task PASS, every visible task FAIL) in 4 min 21 s, while a release run used 8
cores beside it.

Top 7 (a write to word 3 also opens bias entry 3) and top 94 (the unpacker's row count resets
to 1) stay open as well. Top 7 needs the unpacker's line alignment, the row store, the merge's
markers and each engine's one marker per frame in one model, and a reachability run on such a
model hit its 300 s limit. Top 94 changes only rows above the frame top, which no candidate
window reads, and a proof would need two engines whose columns differ there. All three are
listed as a weakness.

Two further weaknesses showed up on the way. The record rule rests on every response being at
least 1, and change 1 (amber adds half its response) turns a response of 1 into 0, so in the
eco1 revision a record with hits can hold a score of 0. Frame sizes outside the register range
(3 x 3, for example) break the order of the merge's markers, so the design relies on software
keeping to the documented range. Not run: the sign-off mutant check, since neither
the RTL nor the testbench changed.
