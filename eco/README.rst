Release 2.2's metal-only change
===============================

This folder holds release 2.2's change of release 2.1's routed layout in
metal alone: the RTL and testbench patches of the status page
(``status_page_rtl.patch``, ``status_page_tb.patch``), the ECO stage that maps
it onto spare cells and routes it (``status_page.tcl``) and its make targets
(``eco.mk``, with ``tools/eco.mk``, ``tools/eco_route.tcl`` and
``signoff/bearing_prach_eco.toml``). They run at commit f22893b, as that
commit's README says (specification, section Release 2.2: the status page
as a metal-only ECO; ``runs/release_2_2.rst``).

From release 2.3 the status page is in ``rtl/`` and ``tb/``, the layout is
built again from synthesis, and the Makefile includes none of these files,
so they are not part of the build or CI. The patches no longer apply to
``rtl/``.
