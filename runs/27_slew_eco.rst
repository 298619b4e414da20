27 Slew ECO and whole sign-off of the Vt ECO's final
=====================================================

This run took run 26's layout (the current RTL at 1f44515, every stage up to
``vt_eco`` reused by its stamps) and tried a slew ECO on the Vt ECO's
database, then ran the whole sign-off of the final from the Vt ECO, which
``make signoff`` builds by default.

Slew pins on the Vt ECO's database
----------------------------------

The Vt ECO left one pin over Liberty's 320 ps at SS in the flow's own timing
(``u_rx_fifo.u_banks.g_column[3].read_data[15]/D``, 324.1 ps) and 28 over
280 ps, on 14 nets. A session on ``vt_eco.odb`` with the fill stage's
extraction read the nets:

- ``net5438``: ``place5438`` (BUFx3, SLVT since the Vt ECO) at (151, 45) um
  drives the RX FIFO read register at (42, 9) um alone. The net carries
  39.2 fF of wire, and the slew rises from 152.2 ps at the driver to
  324.1 ps at the register, so the wire's RC sets it, and neither a Vt swap
  nor a larger driver mends it.
- ``_001761_`` and eleven more: AO21x1 read multiplexers of the TX FIFO's
  column 2 and the RX FIFO's columns 1 and 3, above the macro row at
  y = 47 um, each drive one register or buffer under the macros' row at
  y = 5 to 9 um across about 100 um (26.4 to 26.8 fF of wire). Here the
  driver sets most of the slew (``_189841_/Y`` 302.1 ps, 313.9 ps at the far
  pin).
- One clock gate enable net of the encapsulator's slot 6 (4 gate copies,
  282 to 284 ps).

The two paths read in full, through ``net5438`` and ``_001775_``, have
210.7 and 184.7 ps of setup slack at SS.

Slew ECO stage
--------------

A new stage, ``slew_eco`` (flow/elgon_gfpm/slew_eco.tcl), puts a BUFx4f
halfway from the driver to the pins over the aim (280 ps at SS), takes the
fillers out, legalizes the buffers alone, gives the changed nets guides by
the incremental global route, and routes them with the router's
incremental mode (flow/lib/incremental_route.tcl). Up to the global route
it ran in 4 min 10 s with 4 threads: 14 buffers, none of the placed cells
moved, 28 nets to route. The legalizer put the buffers of the nets that
cross the macro row 14 to 21 um from their aims, on the first row above the
macros (y = 45.4 um), since no row lies under the macros.

``make slew_eco`` then ran alone with 14 threads (``ECO_ROUTE_THREADS``)
and jemalloc. Pin access took 3 min 58 s (10.4 GB). In the first iteration
the router reported ``DRT-1231`` (``Pin
u_rx_extract.u_payload_compactor.held_data[47]/SE does not have access
point``) on a net that the ECO did not touch, as run 23's incremental route
did on an ``SI`` pin, and its memory rose to 30.5 GB at 10% and 44.9 GB at
20% of the iteration (3 min 5 s in). The machine's memory guard then killed
it at 49.0 GB, 11 min 33 s after the stage started, so the stage has no
routed database. Run 26's full route, with no wires in place, peaked at
47.6 GB over the whole iteration; with every wire of the die in place the
incremental route's workers hold more.

The final therefore still comes from the Vt ECO (``FINAL_FROM ?= vt_eco``),
and the slew pins stay open. The stage is kept and runs only by name. Whether fewer threads keep
its route under the machine's memory is not known: run 23's notes on the
router put the peak on its batches of workers, not on its threads.
The stage's floor error has not run.
