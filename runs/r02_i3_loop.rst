I3 loop and reset outputs after the RTL restructure
===================================================

The trial placement missed setup at SS by 262 ps on the I3 loop and by about
340 ps on the reset-gated handshake outputs (*Trial placement at full size*). Both
were fixed in the RTL of commit 2ab6829 and judged at placement with the same
flow and constraints, against the RTL before the change run through that flow
in the same session.

Cause and fix
-------------

- The loop began at the FIFO read pointer, whose 8:1 mux of bank vectors fed
  the request, and about six levels of occupancy and pointer arithmetic
  followed the grant. The first two FIFO entries now keep their bank vectors
  in head registers, each port has its own registered copy of the drain
  reservation, readiness is checked per quad of banks, and every register that
  depends on the grant has both next values built in parallel for the grant to
  pick. The owed and held credit counts settle one cycle late from registered
  pops, so no adder follows the grant.
- The handshake outputs sat at the end of the core reset's buffer tree. Each
  edge of the block now has a small reset synchronizer that drives only the
  output gates.
- Completion, descriptor checks, counters and register reads were
  re-pipelined where the interface allows a later event count or an extra
  APB wait state.

Note that the quad readiness holds because the drain always reserves whole
quads: a row starts at bank 8R mod N, a multiple of 4 at every legal bank count.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - synthesis estimate, worst slack
     - -256.8 ps
     - -120.3 ps
   * - synthesized cells, registers
     - 74,194, 23,175
     - 77,196, 24,082
   * - placement WNS, TNS at SS (ideal clocks)
     - -103.5 ps, -25.6 ns
     - +16.2 ps, 0
   * - placed cells
     - 87,602
     - 91,428
   * - worst I3 loop endpoint after placement
     - -96.0 ps (``occupancy[4]``)
     - +16.2 ps (``data_pointer[1]``)
   * - worst ``in_credit``, ``desc_ready``
     - -63.5 ps, -9.4 ps
     - +34.2 ps, +77.2 ps

The loop after placement spends about 58 ps leaving the reservation copy,
290 ps on readiness and request, 210 ps in the per-bank round robin and the
grant back, and 90 ps of buffering and one gate after the grant.

The bench passed all twelve runs before and after, with the same figures
(intake 5.106, drain 5.061 beats per cycle, drain latency 8).

Not checked
-----------

Timing after the clock tree and routing, hold, and equivalence.
