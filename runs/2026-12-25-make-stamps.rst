Stamps and the spelling of the build folder
===========================================

A stage depends on SHA-256 stamps of its inputs, which are rewritten only when an input's content changes. Calls of make were seen to redo synthesis with no input changed. To find the cause, both levels were synthesized in a fresh build folder (``make synth THREADS=4``, 12 s for both), and then each call below was followed by ``make --trace synth``, which names every prerequisite that is newer than its target. The build folder of this checkout is a link to a folder on another disk.

Cause
-----

A stamp held the line of ``sha256sum FILE``, which contains the file name as make spelled it. A file of the build folder was also stamped under the path of ``BUILD`` as given. With ``BUILD=build/`` the stamp of the grade file is the same file as with ``BUILD=build``, but the name inside reads ``build//flow/grade.txt``, so the stamp was rewritten with the same hash and became newer than both netlists::

   sha256sum build//flow/grade.txt | cmp -s - build//flow/stamps/build//flow/grade.txt.sha256 || sha256sum build//flow/grade.txt > build//flow/stamps/build//flow/grade.txt.sha256
   Makefile:223: update target 'build//ttd_channel/synth.v' due to: build//flow/stamps/build//flow/grade.txt.sha256 build//flow/stamps/build//flow/tool_versions.txt.sha256

The next plain ``make synth`` wrote the old name back and redid synthesis again::

   Makefile:223: update target 'build/ttd_channel/synth.v' due to: build/flow/stamps/build/flow/grade.txt.sha256 build/flow/stamps/build/flow/tool_versions.txt.sha256

``SDC_DIR=constraints/`` does the same to the constraints' stamps. An absolute ``BUILD``, either through the checkout's link or by the folder's real path, puts the stamps of the grade file and of the tool versions under new names such as ``build/flow/stamps/ABSOLUTE_PATH/flow/grade.txt.sha256`` ("target does not exist"), so that call redid synthesis once. An absolute ``SDC_DIR`` did the same for the constraints. These two stamps and the constraints are inputs of every stage, so a layout build is redone from synthesis on. A leading ``./`` is harmless, because make removes it. The tools printed the same versions with ``HOME``, ``PDK_ROOT``, ``FLOW_HOME`` or ``PYTHON_EXE`` changed and with an empty environment, and the grade file changes only with ``FLOW_GRADE``. No other rule writes a file that synthesis reads, since the constraints that the hand-off rules derive are written from the routed level.

Fix
---

The stamp rule now writes the hash and a canonical name, the file's path in the checkout or ``build/`` and its path in the build folder. The stamp's own path is made the same way, so every spelling of ``BUILD`` or of a constraints folder inside the checkout finds one stamp with one text. For ``BUILD=build`` the names and texts are exactly those of the earlier stamps, so an existing build is not redone by the change. Commit ``05c5b65``.

.. list-table:: Synthesis redone by the call, or by the next plain call
   :header-rows: 1

   * - Call
     - Before (``e01c512``)
     - After (``05c5b65``)
   * - ``make synth`` after ``make synth``
     - no
     - no
   * - ``make -q synth``, then ``make synth``
     - no (``-q`` exits 1)
     - no (``-q`` exits 1)
   * - ``make size-table``, ``make ci-tile-synth``, ``make -C CHECKOUT synth``
     - no
     - no
   * - ``make synth CHECK_GRADE=133``, ``make check-reset-rtl CHECK_GRADE=133``
     - no
     - no
   * - ``BUILD=./build``, ``SDC_DIR=./constraints`` with ``ttd_tile_SDC=./constraints/ttd_tile_w.sdc``
     - no
     - no
   * - ``BUILD=build/``, and the next plain call
     - both levels, in both calls
     - no
   * - ``SDC_DIR=constraints/``, and the next plain call
     - both levels, in both calls
     - no
   * - ``BUILD`` absolute through the link, ``BUILD`` as the real path, ``SDC_DIR`` absolute
     - both levels, at the first call of each
     - no
   * - ``BUILD`` as the real path with a trailing slash
     - both levels
     - no
   * - ``touch rtl/ttd_bin_sum.sv``
     - no
     - no
   * - A comment appended to ``rtl/ttd_bin_sum.sv``, then removed
     - both levels, at each change
     - both levels, at each change
   * - ``make synth FLOW_GRADE=133``, and the next plain call
     - not run
     - both levels, at each change of the grade file

Not checked
-----------

No layout was built, so the stages after synthesis were not traced. Their stamp names were read from make's database (``make -p``) for ``BUILD=build`` and for the real path, and they follow the same rule. The rebuild from synthesis in the release 1.0 run was not traced at the time, so whether its call spelled a path in one of these ways is not known. Two calls of make at once in one build folder were not tried, and they share the temporary file of the tool versions.
