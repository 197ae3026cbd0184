Release 1.2: the functional ECO, from its first runs to a clean route
======================================================================

These runs built release 1.2's change on release 1.1's routed layouts with
``make eco-layout``, on a build of commit ``2506847`` (release 1.1) whose
databases are the signed-off ones of run signoff-strip-4, four router
threads a stage. The figures of the final form come from the release run,
signoff-strip-5, whose ECO ran on 8 threads. Each decided something about the ECO stage
(``flow/common/partition_functional_eco.tcl``), its plan
(``scripts/eco_plan.py``) or the patch in ``eco/``. Sign-off's ``frozen``
and ``goals`` checks were run on each result with ``--only frozen,goals``.

Finding the change
------------------

Synthesis of the patched RTL maps logic that the patch does not touch
differently from release 1.1's synthesis: the port's netlist changed from
27,353 to 27,340 cells, 25 of them buffers. A comparison of each
endpoint's cone by cell types and pins flagged 2,464 of the port's
endpoints. The plan therefore compares cones by function: both netlists
are simulated on the same 4,096 random values of every register output and
input port with the cells' Liberty functions, and only endpoints whose
values differ, and new registers, are the change. With the final patch it
finds two endpoints in each partition and two at the top:

.. list-table::
   :header-rows: 1

   * - Level
     - Changed endpoints
     - Cone cells
     - Cone inputs
     - Released cone
   * - ``dmc_channel``
     - ``u_ring_node.load_request/D``, ``u_ring_node.ring_landing/D`` (new)
     - 25
     - 13
     - 24
   * - ``dmc_port``
     - ``u_config.u_node.load_request/D``, ``u_config.u_node.ring_landing/D`` (new)
     - 12
     - 13
     - 9
   * - ``dmc_top``
     - ``u_ring.ready/D``, ``u_ring.early_seen/D`` (new)
     - 2
     - 3
     - 0

Its fault cases (``make eco-plan-fault``) are hand-written netlists: a
removed register and an output driven straight by a register stop the
plan, a changed gate is the one change, and the same logic drawn from other
cells is none.

Neighbours moved by the router
------------------------------

The first route of the channel destroyed only the wires of the nets that
the change touched, 39 by the stage's own count, and routed again. Sign-off
counted 429 nets rerouted: the detailed router had moved the wires of 405
nets around the change, for example ``_00729_``, whose M4 and M5 route near
the new cells was redrawn. The stage now makes every net that the change
leaves alone special for the route, with its wires as special wires (19,785
nets and 493,119 shapes in the channel, 40,320 and 1,026,790 in the port,
in under a second each), routes, and gives each net its own wires back.

Kept wires then shut in a new cell: the router stopped at pin access
(DRT-0073) on ``eco_g18`` of the channel, whose pins A2 and B had no access
point. Moving new cells from under any kept wire on M1, V1 and M2 took 40
rounds of placement and left the channel's worst setup slack at 44.4 ps
(56.9 ps with M1 and V1 only, which did not clear the pins). The stage now
moves only the cells that the router names, with a placement blockage where
each stood, and routes again: ``eco_g18`` moved once and the route passed.

With the final patch, two routes ended with faults against kept nets (a
short on M2 between ``_04755_`` and kept ``_02379_`` in the channel). The
stage lets go the kept nets that the router's report names, reroutes them,
and routes again: ``_04755_`` in the channel, ``net7376`` in the port and
``net166`` and ``net3030`` at the top, each in a second attempt with no
fault left.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells added
     - Cells removed
     - Nets rerouted (stage)
     - Nets rerouted (sign-off)
     - Setup at SS, hold at FF (sign-off)
   * - ``dmc_channel``
     - 26
     - 5
     - 46
     - 52
     - +41.1 ps, +10.6 ps
   * - ``dmc_port``
     - 13
     - 5
     - 31
     - 37
     - +41.5 ps, +11.6 ps
   * - ``dmc_top``
     - 3
     - 0
     - 9
     - 10
     - +45.4 ps, +7.0 ps

Sign-off's ``frozen`` check passed at every level with ports, pins, pin
order, outline, placement and clock tree kept: no start cell moved, the
removed cells are the five of each partition's released cone, listed under
``except``, and each new register joins the clock tree.

Goals
-----

The goals were set from the plan before each form of the patch was laid
out. Their first form counted, as rerouted nets, every cone net and cone
input, each changed register's old and new data net and each new
register's clock, scan enable and scan net. Sign-off counts a net as
rerouted when its wires differ, when it is new and when it is gone, and it
counted the output nets of the five removed cells of each partition, which
that form left out: 37 against 35 at the port and 52 against 50 in the
channel. The plan now adds the output net of each cell of the released
cone, and one kept net in five new cells that the router may have to let
go, which gives 44, 74 and 13. The cell goals (added at most the cone and
the new registers, removed at most the released cone, none moved) held in
every run.

Findings that changed the patch
-------------------------------

- The reload model (``doc/protocol_models.rst``, Reload model) found that a
  commit in flight, gated by ``ring_hold`` alone, could still end the
  reload with the committed values after a short pulse and not after a
  long one. The node now drops every commit while ``ring_busy`` is set.
- The patched bench's ring window found that after a pulse shorter than a
  ring clock period ``ring_out_ready`` rose at the second ring edge after
  the release and fell again at the fourth, in every one of 35 short
  pulses. ``top_ring`` now holds its ready register low while the early
  ring reset, or its copy one ring edge later, is high, and the top gets an
  ECO of its own.

The stage's own timing report, taken in the session that routed the change,
read a hold slack of -12.8 ps at FF into the top's new ``early_seen``, and
-55.2 ps of setup somewhere at the top. Read again from the written
database in a session of its own, the same pin has +47.9 ps at FF, the
top's final reports +11.9 ps of worst hold, and sign-off +7.0 ps: the
session that held the kept nets as special wires does not time the layout
as written, and its report is not used.
