..
   ============================================================================
   capture_hold_1.rst  -  capture-mode hold of the ring and TAP receivers
   ============================================================================

#######################################################
Run capture-hold-1: Hold of the Crossings in Capture
#######################################################

1. What Was Run
===============

On the tree database of a make of commit 503d42e (RTL before the repairs
of commit 6de2378), OpenROAD timed the capture mode's constraints
(``constraints/capture.sdc``) without the hold waiver of the 13 receivers
that ``constraints/test.sdc`` then held, one corner per session, with the
placement estimate. The same database was then timed with the flow's
constraints without the four clock-pair hold exceptions, now in
``constraints/unrelated.sdc``, and ``repair_timing -hold`` was run on it.
The scripts of this run were not committed.

2. Result
=========

=============================================  ====================
Figure                                         capture-hold-1
=============================================  ====================
Capture hold of the 13 receivers, fast (ns)    missed, worst -0.79
Flow view before the hold repair, slow (ns)    -1.51
Flow view after ``repair_timing -hold`` (ns)   +0.12 to +0.23
=============================================  ====================

The 13 receivers are ``u_ring.u_request_sync.first_stage``,
``u_ring.shadow[10:0]`` and ``u_tap.u_request_sync.first_stage``. The flow
therefore keeps these hold checks (``constraints/flow.sdc`` does not
source ``constraints/unrelated.sdc``), and the functional and BIST modes
keep the clock-pair exceptions, where the clocks are unrelated. The
repaired hold was not timed in the capture mode on a routed layout: that
waits for a sign-off run of release 1.3.
