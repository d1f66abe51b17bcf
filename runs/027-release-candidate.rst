Run 27: release 1.5's candidate
===============================

Run 27 is ``make signoff`` from a clean checkout of ``1a869d4``, whose build
folder started empty, on a machine of 15 cores at eight threads a stage, with
the locked limits beside it. It lays out the C-plane mend (``2489c70``,
``21d376e``, ``96d62e0``) with the top's 37 scan ports (``2a0dec0``) on
release 1.4's lane, which rebuilt to the same layout and the same sign-off
figures.

Result
------

- Both sign-offs pass: ``ulfh_lane`` 29 checks and ``ulfh_top`` 30, with no
  pending row. ``signoff run --release`` on the lane gives SIGNOFF PASS (30
  checks). The top's ``--release`` run was stopped once the failure below was
  known, since its layout was to be redone.
- Every check of our own passes but ``make trim-ends``: 74 ends behind 141
  hold buffers that the top's ECO took off, the worst
  ``u_ingress.u_timing.in_subframe[3]`` under the 15 ps floor at sign-off's
  FF hold (15.0 ps to one decimal). The ECO's own timing read that end at
  19.4 ps, 4.4 ps higher, where its allowance of 3.5 ps over the floor came
  from run 20's largest difference of 3.2 ps. The ECO put back 37 of the
  buffers it had taken off and read its worst trimmed end at 18.6 ps.
- Top: setup +33.4 ps and hold +12.0 ps at sign-off; the ECO's own timing
  read +30.1 ps and +12.3 ps. Flat timing: +44.0 ps setup (SS), +11.6 ps hold
  (FF).
- ``make vt-mix``: lane 981 of 18,543 cells SLVT (5.3%), the top's own cells
  8,289 of 91,241 (9.1%), the block 12,213 of 165,413 (7.4%).

What followed
-------------

The ECO's allowance rose to 6.0 ps (``b9fe517``), and run 28 redid the top
from its floorplan on in the same checkout.
