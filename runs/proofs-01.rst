proofs-01: the two surviving reset mutants
==========================================

``make mends-signoff`` at 8b74629 (route-16.rst) left two control mutants
alive against every bench: ``slot_first`` never reset
(``rpt_line_timing.sv``) and ``suspect_valid`` never reset
(``rpt_parser.sv``). The sign-off command's own equivalence attempt did not
settle either. We read both as equivalent, because every read after a reset
is masked by state that the same reset clears, and this run checks that
reading formally with ``scripts/mutant_proof.py``.

The script copies the RTL, deletes the one reset assignment, and runs the
mutant beside the RTL in SymbiYosys (k-induction, Yices) from a reset, with
the inputs shared, ``scan_en`` low, and every register equal at the start
except the mutated one. It asserts that every output and every other
register stay equal, and that the mutated register differs only where a
stated invariant allows. Clock gates use the model in
``tests/formal/sg13g2_slgcp_1.sv``, whose enable is latched while the clock
is low.

slot_first never reset
----------------------

The invariant is that ``slot_first`` may differ only while no slot is
active, the slot's last cycle is not flagged and the re-framer holds no
lock. The re-framer reads ``slot_first`` only behind those terms, and the
register loads ``first`` at the first edge after the reset.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - result
     - time
   * - ``make mutant-proofs``
     - base, at this record's commit
     - ``PROOF PASS``, 9 outputs and 227 registers, k-induction at depth 3
     - 3 min 43 s
   * - ``make final-mutant-proofs``
     - final revision (the patched ``rpt_crc_gen``)
     - ``PROOF PASS``, 9 outputs and 227 registers
     - 4 min 14 s
   * - ``make mutant-proofs-bad``
     - base, ``underflow`` never reset in the re-framer, no invariant on it
     - counterexample from reset at step 3: ``stat_underflows`` differs
     - 10 s

The proof covers ``rpt_tx_datapath`` (the three readers, line timing and
re-framer), whose outputs include every port that these units drive at the
top level. It was run with only one scan mode, ``scan_en`` at 0.

suspect_valid never reset
-------------------------

``suspect_value`` resets to zero, and no placed header has the value zero
(its ``LEN`` is at least 3), so the stale valid bit matches nothing until a
suspect is taken, which sets both. The port case ``reject_reset`` (2c0555a)
passes on this mutant in both revisions; it fails with the whole suspect
reset removed, and with the whole reject list reset removed, neither of
which the mutant draw contains.

The same proof on ``rpt_parser`` needs lemmas that carry the header's
``LEN`` through the decode, tracker and word registers into
``open_header``. With them, the base case passed and the induction step did
not finish within 15 minutes at depth 2, nor within 40 minutes at depth 1
with Yices or with Z3. The mutant
therefore stays an unproved survivor, equivalent by reading only.
