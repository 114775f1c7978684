Interface text and crossing reason after release 1.7
====================================================

Commits 47f81c9 and 6b0d94c change the interface document, the checks document, the reason of
the request-field crossing in the four sign-off configurations and one comment in
``rtl/pum_regs.sv``. No RTL logic, constraint, flow setting, bench or test changed. The runs
below were made on a new machine with an empty build folder.

Synthesis
---------

``make -j4 synth-asap7 synth-asap7_1g1 synth-sg13g2 synth-asap7_compact`` on a clone of 7ce321d
(before) and on the working tree with the comment changed (after, the RTL of 6b0d94c). The four
synthesized netlists are the same byte for byte:

.. list-table::
   :header-rows: 1

   * - build
     - ``synth/almere_pum.v``, SHA-256 (first 12 digits), before and after
   * - ``asap7``
     - 17ff8586ce1a
   * - ``asap7_1g1``
     - d04c82ca1710
   * - ``sg13g2``
     - 50a87ef22fbb
   * - ``asap7_compact``
     - 9b73a0a2dbdc

Sign-off
--------

``signoff validate`` read the four changed configurations as valid, and ``signoff lock`` gave
LOCK PASS (25 locked files). ``make -j4 signoff`` on 6b0d94c from the synthesized netlists above,
106 min 14 s, no make error. The final DEF files are release 1.7's byte for byte (125efd88a2d1,
b963eff5f842, bab39130b518, 1b18f392772d), and every figure is release 1.7's:

.. code-block:: text

   SIGNOFF PASS pum_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS pum_asap7_1g1: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS pum_sg13g2: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS pum_asap7_compact: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  crossings    7 of 7 items passed      (each level)
   PASS  record       19 of 19 items passed    (each level)

Setup slack +0.0825, +0.0276, +0.877 and +0.0873 ns, hold +0.0044, +0.0026, +0.017 and
+0.0039 ns, power 11.661, 12.718, 63.721 and 11.561 mW (``pum_asap7``, grade, IHP, compact).
The own checks, the pattern sets of every build included, passed; the pattern figures are those
of the record "Manufacturing test, release 1.7".

CI
--

``.ci/run`` on a clean clone of 6b0d94c with an empty HOME: 15 passed, 0 failed in 15.0 min.

Not run
-------

No bench run keeps an APB access phase through a ``presetn`` reset or stops ``pclk``. The
interface's statements of both rest on reading the bridge's RTL (README, section Not covered).
