ci-time-1: make test with the flow steps beside the simulations
===============================================================

``make test`` ran its steps one after the other: the model test, the
sign-off of design, bench, coverage and mutants at both levels, the
four-state reset runs, then the tile through global placement with its
floorplan check and early sign-off, and the top's synthesis with its early
sign-off. The last CI run of that form (commit ``efbe81c``) took 879 s.

The flow steps now run at four threads beside the simulations
(``flow/ci.mk``), and the exact throughput count and its failing copy
(``make throughput``, ``make throughput-fail``, about a minute together)
joined the list. No check was dropped.

A clean clone of commit ``ec8dd59`` ran ``.ci/run`` with an empty HOME on
the build machine in 633 s, ending in ``make test: all steps passed``,
while the top's detailed route ran beside it at six threads. That is a
local run, not the CI machine's, so the two times are not measured alike.

A second local run, on a clean clone of commit ``1620cb4``, took 602 s,
again beside other work (the top's sign-off).

On CI itself, the landing of commit ``bca480b`` (the same ``make test`` as
``1620cb4``; the commits between changed only README and runs/) passed in
540 s, against 879 s for ``efbe81c`` before the change and the 20 minutes
aimed at.

A local run on a clean clone of commit ``1f24272`` (the flow of run
``make-signoff-2``) with an empty HOME took 660 s beside the top's release
sign-off, ending in ``make test: all steps passed``.

The landing of commit ``65eaef1`` passed on CI in 529 s. With the job
counter and the bench's count from it, a local run on a clean clone of
commit ``24092ac`` with an empty HOME took 515 s at eight threads, ending
in ``make test: all steps passed``. A run at four threads on commit
``4685d11``, beside a top route and sign-off, took 731 s.
