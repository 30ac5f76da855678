===================================
141: three more mutant survivors
===================================

Run 125 left six survivors of the sign-off mutant draws open: top 7, 11, 24 and 94, and engine
99 and 104. No stimulus within the interface description's input rules shows any of them at the
ports, so the testbench is unchanged, and three are now proved equal at the signals through
which the rest of the block sees them. The mutations are those of the sign-off's mutant list.

=====================  ==================================================  ==============================
survivor               change                                              result
=====================  ==================================================  ==============================
engine 99 (control)    ``row_y`` resets to 8                               proved, ``row_start``
engine 104 (control)   ``center_x`` loads in every cycle                   proved, ``center_column_load``
top 11                 the first DoG row store advances in columns 0 to 5  proved, ``dog_row_advance``
top 24                 prune threshold 1 instead of 0 when                 open
                       ``prune_score`` is 0
top 7                  a write to word 3 also opens bias entry 3           open
top 94 (control)       the unpacker's row count resets to 1                open
=====================  ==================================================  ==============================

Engine 99 needed the line store's rule that the first column after a core reset carries the
frame flag. ``row_start`` proves that rule on the line store's RTL by k-induction (depth 4) and
assumes it in the side-by-side proof of the engines (depth 16), which fails without it at step
3. Engine 104 and top 11 run two copies of the classifier's multiply stages, on which
k-induction did not close; their proofs use property-directed reachability, which is unbounded
and ends with an inductive invariant. ``dog_row_advance`` first proves the steps up to the
classifier's third stage by k-induction and assumes them in the reachability task. A link task
shows that two candidate FIFOs whose data agree only with a candidate give the same outputs.
Each proof has a visible task, a bounded check of a mutant of the same signal that the block
does see, which fails at step 14, 10 and 23. The formal target's own failure path was seen
once with a visible task replaced by the proved mutant: the task ended undecided and the target
failed.

Top 24 is visible when ``prune_score`` is committed to 0 in the middle of a sweep, so its proof
needs the commit timing on top of an invariant over every record in the map's macros (no record
with hits and a score of 0). Top 7 and 94 need the line store, the merge's markers and the
engines' drain in one model. These three stay open and are listed as a weakness.

``make formal`` passed every task in the project's checkout (every prove, rule, steps and link
task PASS, every visible task FAIL), and took 234 s in a copy of the project. The reachability
tasks took 55 and 76 s, and their time limit is 300 s. Not run: the sign-off mutant check,
since neither the RTL nor the testbench changed.
