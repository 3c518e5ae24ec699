The flow's timing against sign-off
==================================

Sign-off read +2.1 ps of hold at FF on run G's final database, the final
stage +1.6 ps and the ECO stage +3.5 ps, on the same wires. Run F had shown a
larger gap at setup (the final stage at -11.4 ps, a fresh OpenSTA session and
sign-off at +0.9 ps).

Cause
-----

The port budgets are set against the mean clock arrival at the registers
(``at_mean_arrival`` in the constraints), and that arrival is taken when the
constraints are read. The ECO stage read its constraints before the routed
parasitics, so every port path was timed against a clock arrival without its
wires. Sessions on run G's ``7_route.odb`` that differ only in that order
give the same worst figures, but not the same port paths::

    constraints, then SPEF    hold FF  u_msg_queue.g_entry[2].data[20]/SI   3.5 ps
    SPEF, then constraints    hold FF  u_gradient.in_queue[3]/D             1.6 ps

``in_queue[3]`` is fed from ``depth_data``, an input port, and sign-off
reads it at 2.1 ps. The rest, 0.5 ps, comes from loading both corners in one
session: a session with the FF views alone reads 2.1 ps at the same pin, as
sign-off does.

Fix
---

The ECO stage reads the extracted parasitics before the constraints, and the
clock-tree stage estimates its wires before it reads the constraints again.
The global-route and routing stages follow the same order.

.. list-table:: Hold at FF on run G's databases, ps
   :header-rows: 1

   * - reader
     - before
     - after
   * - ECO stage, after its swaps
     - +3.5
     - +1.6
   * - final stage (both corners loaded)
     - +1.6
     - +1.6
   * - fresh session, FF views alone
     - +2.1
     - +2.1
   * - sign-off
     - +2.1
     -

The ECO stage was rerun on a copy of run G's ``7_route.odb`` with the fixed
script. Setup agreed before and after (+7.8 ps at SS in every reader).
Run F's setup gap was not reproduced: its databases no longer exist.
