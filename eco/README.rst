Metal-only change of release 1.3
================================

The files here made release 1.3's change in metal alone on the base layers of
release 1.2: the saturating ``POINTS_DROPPED`` and ``PARITY_DROPS`` counters
(``runs/eco-1.3.rst``). The counters are in ``rtl/`` now and both layouts are
built from it, so the current layouts no longer need these files, and nothing
in the build, ``make signoff`` or CI reads them. They are kept as they ran.

They run at commit 24f3dfc (release 1.3), whose Makefile drives them with
``make LAYOUT=eco``. They are the same files there, byte for byte, and that
commit also holds the change's sign-off configuration
(``signoff/captiva_bq_eco.toml``) and its property proof (``eco/formal/``,
now ``formal/`` on ``rtl/``).

=====================  ==========================================================================
``rtl.patch``          the RTL change, applied to a copy of the frozen 1.2 RTL
``tb.patch``           the bench change, with the runs ``drop_frames`` and ``drop_reset``
``design.json``        the design file of the patched copies under ``build/eco``
``derive_patch.py``    derives the patch list from the 1.2 netlist and routed DEF (the Makefile of
                       that commit stopped unless it equalled ``patch.csv``)
``patch.csv``          the patch list that ``derive_patch.py`` generated: 48 spare cells of four
                       groups rewired, pin by pin
``patch_rows.tcl``     reads the patch list into the router's database (sourced by the two below)
``route_patch.tcl``    rewires the spares on the base database and routes the changed nets on M2
                       to M6, with every other wire held
``splice_def.py``      puts the routed changed nets into the base DEF, all else kept
``finish.tcl``         rewires the base database by the patch list, takes the routed wires of the
                       changed nets, and writes the patched database and netlist once the database
                       writes the spliced DEF exactly
=====================  ==========================================================================

At the current commit the generic checks for a change in metal alone stand in
the Makefile (``base-digests``, ``compare-gds``, ``clock-pins-compare``,
``check-spares SPARES_PATCH=...``, ``views-against-release``), each with its
bad input, and ``doc/plan.rst`` (Metal-only changes) gives the order.
