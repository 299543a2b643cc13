Functional ECO of STATUS.NONFINITE
==================================

These files added STATUS.NONFINITE to the routed top of release 1.1 as a
functional ECO: the patches of the RTL, the testbench and the constraints, the
sign-off configuration of the patched top (``dpa_top_nonfinite.toml``, with its
design file ``dpa_top_nonfinite.json``), and the scripts ``flow/eco.mk``,
``flow/eco/cones.py`` and ``flow/eco/apply.tcl``. runs/eco_nonfinite.rst
records the runs.

They ran at commit c994e84, where the configuration stood in ``signoff/`` and
the design file in ``designs/``. Since then the RTL carries the function
itself and the top is laid out afresh from it, so the build and CI no longer
use these files, and the patches no longer apply to ``rtl/``.
