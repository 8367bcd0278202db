Views of release 1.0 read again
===============================

Run ``views-1.0`` takes the routed layout of release 1.0 (final DEF of ``aa0485d``) and finds why its hand-off views
disagreed with sign-off in two ways. Its build folder was a copy of that release's, with the layout stages left as
built. The findings and the fixes are in the integration notes (Clock gates in the scan modes, Parasitics).

Untimed endpoints in the scan modes
-----------------------------------

Release 1.0's read-back found 13,299 endpoints and 292 of the 300 port bits untimed by the timer in ``shift`` and
``capture``. The run timed ``shift`` at SS without parasitics in four sessions, each with the project's constraints
and with the written view constraints. The timer and OpenROAD left the same endpoints untimed with the kit's
Liberty (13,138 and 13,299), the router left only the 4 unread address bits, and the timer with a copy of the
Liberty without the condition of the clock gate's rising arc left none. The kit's clock gate loses its rising arc in
OpenSTA when case analysis holds SE at 1. The smallest case, a clock gate and one register, is kept in
``make test-handoff-readback``.

The scan modes now hold scan mode on the 21 logic pins behind the TAP's register and leave the clock gates' SE
unknown. The sign-off command's timing check on the same final DEF, with its own ``--out``:

.. code-block:: text

   before (release-1.0)   setup +39.5 ps   hold +14.4 ps   slack 84 of 84
   after  (views-1.0)     setup +39.5 ps   hold +14.4 ps   slack 84 of 84, sdc 40 of 40, exceptions 3 of 3
   shift at SS: setup endpoints 31,833 before, 33,575 after (the 1,742 SE pins); hold endpoints 31,455 in both

Parasitics
----------

With the same netlist and the written ``dottyback_func.sdc``, the timer read 29.57 ps of setup at SS on the router's
extraction (134.6 pF over all nets) and 39.52 ps on sign-off's extraction (123.6 pF). Setting the kit's via
resistances in the router changed nothing. The views now carry sign-off's SPEF. On it, the router still reads 4.6 ps
of hold in ``shift`` at FF against the timer's 14.4 ps, because its own delay calculation puts the reference
register's clock 25 ps later.

Not run
-------

The earlier constraints were timed again in ``func`` and ``shift`` only, not in ``capture`` and ``mbist``. The
read-back of the views with the new constraints and SPEF was run on this copied layout, not on a layout built from
these commits.
