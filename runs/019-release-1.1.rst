Run 019: the release build with every wire out in the ECO rounds
================================================================

Run 018 was the release build of the second version of the clock
distribution. It repeated run 017's figures stage by stage through global
routing and the base's detailed routing, but every incremental ECO try
stopped on ``DRT-1231`` about 28 minutes in, on the scan enable pin of a
flop that the round had not changed, and the build could not reach
sign-off in its session. This run is the next release build: one
``make signoff`` of both revisions from a clean checkout with an empty
build folder, on the flow of 35e5c09.

The change
----------

The only flow change from run 018's build is the ECO rounds' routing
(``eco_run`` in ``flow/flow.mk``, ``ECO_ALL_WIRES`` in
``flow/scripts/eco_route.tcl``): each round now takes out the wires of
every net but the supplies from its first try and routes the whole block
again within the round's global routes (``FLOW_ECO_ALL_WIRES=1``, part of
the rounds' stamps). In run 018 that way passed pin access on the
revision's first round, where three incremental tries had stopped, and
saves one try of about 28 minutes a round. The repair before routing is
unchanged. A stop on ``DRT-1231`` with every wire out fails the round.

The tools were OpenROAD 26Q2, Yosys 0.69 and signoff 1.6d, on 15 cores and
47 GB, with every OpenROAD stage pinned to 8 threads and the two revisions'
flows side by side.

The run
-------

``make signoff SIGNOFF_ARGS=--record JOBS=14`` started at 17:56 UTC on a
clean clone of 35e5c09 in an empty build folder under ``/var/cache``, with
an empty ``HOME`` and only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT``,
``PYTHON_EXE`` and ``TMPDIR`` set.
