Release 1.2
===========

Release 1.2 is to ship the three revisions of release 1.1 unchanged and the
1.0 GHz grade ``vsu1g`` beside them, from one ``make signoff
SIGNOFF_JOBS=3 SIGNOFF_THREADS=5 SIGNOFF_FLAGS=--release`` on a fresh clone
with an empty build folder. That run synthesizes and lays out the base,
applies the two patches and runs both ECO stages, lays out the grade from
its own patched RTL, and then signs off the four levels, three side by
side, with their hand-off views and the project's own checks. The
revisions run with the release bars. The grade has listed rows in
``tb/pending``, so it runs without them, as the Makefile does for it while
rows stand.

Runs so far
-----------

* ``release-1.2-a`` on a fresh clone of commit bf71f4a: ``base`` passed
  every check but ``faults``, including ``record`` (19 of 19 figures held
  to release 1.1). ``faults`` failed on 17 of 29 entries, since with four
  levels built the folder passes 3 GB and the faults' copies then lacked the
  base's databases. The other levels had not ended when the run was
  stopped, and none of their verdicts is claimed.
* Commit 874378b lists each fault's inputs under ``needs``; run
  ``faults-needs`` then caught 29 of 29 and 1 of 1 with the copy rule in
  force (``runs/own-checks.rst``).
* ``release-1.2-b`` on a fresh clone of commit 874378b, started 15:40 UTC
  on 2026-12-22. At 17:09 its log read ``SIGNOFF PASS vsu`` (30 checks
  passed, ``faults`` 29 of 29, ``record`` 19 of 19) and ``SIGNOFF PASS
  vsu-eco1`` (31 passed, ``faults`` 1 of 1, ``record`` 20 of 20), each with
  the release bars and followed by every project check of the level
  passing. At 17:27 it read ``SIGNOFF PASS vsu-eco2`` (30 passed) as well.
  ``vsu1g`` had not ended then, and its verdict is not claimed. The run
  was stopped with the machine before its end, so it records nothing.
* ``release-1.2-c`` on a fresh clone of commit 34ec44b, whose sign-off
  inputs equal those of 874378b, started 18:21 UTC on 2026-12-22 with the
  same command and an empty build folder.

Until then the revisions' figures are those of release 1.1 (run
``release-1.1``, commit 5a75893) and the grade's those of its record run
(``record-vsu1g``, commit 9bc58c0, ``runs/vsu1g.rst``).
