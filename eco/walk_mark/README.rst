Walk mark ECO of release 1.3
============================

This folder is the record of release 1.3's functional ECO on release 1.2's routed database. From release 2.0
the fix is part of the RTL and the bench, so no make target applies these patches any more, and the scripts
that the ECO script calls were removed with it. Release 1.3 is rebuilt from its own commit, ``2d78da8``, with
``make signoff``, which then needs the Python package z3-solver for the cone script
(``python3 -m pip install z3-solver``). The run record is ``runs/08-eco-walk-mark.rst``.
