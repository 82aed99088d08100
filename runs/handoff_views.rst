Hand-off views against the routed block
=======================================

``make handoff`` now ends with ``scripts/check_views.py``, which holds each
corner's Liberty view to the routed block's own timing in OpenSTA at the same
corner, port group by port group. Its first run on the views of commit
d9bc9ca failed 12 of 98 items. Every setup and hold arc of the views was
larger than the block's timing, by up to 12.7 ps:

.. code-block:: text

   FAIL SS stream_inputs hold: pt_data[37] fall: view 83.82, block 76.08 ps

The router's timer counts the inputs of a gate that carry one signal as
switching together, and OpenSTA, which sign-off uses, does not. The router's
delay report shows the difference on such a gate (5.5 ps on one, excerpt in
``tools/README.rst``). The views were therefore pessimistic, never optimistic,
but a top
timed with them would have lost up to 12.7 ps of hold that the block has.

The view sessions now time each input on its own (``tools/view_settings.tcl``,
passed by ``tools/tools.mk``). The layout and sign-off are unchanged, because
the setting is read only when the views are written.

.. list-table::
   :header-rows: 1

   * - views
     - setup and hold, view less block
     - clock to output, view less block
     - check
   * - router's default
     - -0.15 to +12.73 ps
     - -0.68 to +0.89 ps
     - FAIL, 12 of 98 items
   * - inputs timed one by one
     - -0.15 to +0.21 ps
     - -0.68 to +0.89 ps
     - PASS, 98 items

The check allows 2 ps plus, for clock-to-output arcs, the error of reading the
load table between its points (0.40 ps at most). It failed as it must on a
copy of a small hand-made case whose fast view has one hold arc 3 ps high
(``make views-bad-input``). It finds no port path between ``clk`` and
``apb_pclk`` at any corner, so the cross-clock exceptions that the timing
model writer leaves out (it drops exceptions with ``-to``) change no arc of
the views.

Not compared: the clock ports' own latency, minimum period and pulse-width
arcs, the shift mode, and port slews other than 0 and 40 ps.
