.. ----------------------------------------------------------------------------
.. release_4.rst : release 1.3, ECO 1 on the 1.2 layout
.. ----------------------------------------------------------------------------

=====================================
Release 4: Galago-PEA 1.3
=====================================

1. Runs
=======

Release 1.3 is the 1.2 layout with ECO 1 applied (runs/eco_1.rst). Commit
``6f7decc`` was cloned into a folder beside the project's own checkout, so
that the locked limits and the locked testbench stand where the sign-off
command looks for them, with ``build/`` a link to an empty folder, and
``make -k signoff SIGNOFF_JOBS=6`` was started at 20:22. It built the
tile and the 1.2 top from the RTL and ran the sign-off command on the
tile. Once the 1.2 top's GDS stood and its sign-off had started, that make
was stopped, with the sign-off run left to end, and the rest of the
targets of ``make signoff`` ran as two makes side by side, so that the ECO
top's sign-off did not wait for the 1.2 top's::

  make -k signoff-eco signoff-own-eco SIGNOFF_JOBS=6
  make -k signoff-top signoff-own SIGNOFF_JOBS=6     (after the 1.2 top's sign-off ended)

These are the targets of ``make signoff``. RUN_TIMES

2. Verdicts
===========

VERDICTS

3. Figures
==========

FIGURES

4. Skipped, unmet and open
==========================

OPEN
