Hand-off manifest: commit line without documents
================================================

Question: the release run ``release_3`` wrote ``with uncommitted changes to 1
tracked files`` (2 at 16 lanes) on the commit line of every ``MANIFEST``,
because the bus plan step of ``make signoff`` rewrites
``doc/bus_plan_table.rst`` and its twin before the views are written. Can the
line name the sources alone?

Change: ``scripts/handoff_manifest.py`` leaves out changed tracked files under
``doc/`` and ``runs/``, which hold documents and run records that no view is
built from, and the line now reads ``with uncommitted changes to N tracked
files outside doc/ and runs/``. Any other changed tracked file still marks the
views, and a missing commit still stops the manifest.

What was run, on 2026-12-24, with the new script on a copy of the release
run's ``bsu_part`` views (not through ``make handoff``, and not on a new
build):

.. code-block:: text

   release clone at 916b4f9, doc/ tables and pictures rewritten  -> "# built from commit 916b4f9c9a7c..."
   clean clone of 916b4f9                                        -> "# built from commit 916b4f9c9a7c..."
   same clone, one line added to rtl/bsu_sync.sv                 -> "..., with uncommitted changes to 1 tracked files outside doc/ and runs/"
   same clone, one line added to doc/plan.rst                    -> "# built from commit 916b4f9c9a7c..."
   outside any git work tree                                     -> exit 1, "the commit of the sources is unknown", no MANIFEST

The views of release 1.2 keep the line that the old script wrote; the change
applies to views built after the tag ``v1.2``.
