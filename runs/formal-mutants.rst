formal-mutants: tile mutants 13 and 105 proved
==============================================

1. Cause
--------

The sign-off's mutant check leaves two tile mutants alive. Mutant 13
inverts the clock at the CLK pin of the clock gate of
``u_lrp_search.g_late.g_extract[0].u_found``, the found register of the
last extraction stage. Mutant 105 ties ``|cycle[EARLY_LRPS-2:0]`` to 1
in the load of ``u_lrp_search.u_taken``. The verification notes argued
mutant 13 by hand, only for loads at least four cycles apart, and cited
a check of mutant 105 that is not in the repository and that modelled
the clock gate as an enable. Both findings are replaced by the checks
below.

2. Method
---------

``make formal-mutants`` proves both, and ``make formal-mutants-fault``
runs a fault case of each. The model, its environment and its lemmas are
described in the verification notes, section 2.1. Each target builds its
model twice, once with the lemmas alone and once with the outputs and
the lemmas, and runs both side by side. The steps of one run are::

    python3 formal/mutate.py tile13 --out build/formal/tile13
    yosys -p "tcl formal/miter.tcl OUT.il build/formal/tile13/sdd_lrp_search.sv \
      MUTANT=13,LOAD_SPACING=4,OUTPUTS=1,LEMMAS=1 RTL_FILES"
    python3 formal/pair_state.py OUT.il OUT.paired.il --clear stage_valid
    yosys -p "tcl formal/model.tcl OUT.paired.il OUT.aig"
    python3 formal/prove.py OUT.aig OUT

SymbiYosys was tried first and gave no verdict. Its ``abc pdr`` engine
ran for over 20 minutes on the two-tile model without converging, and
``smtbmc yices`` k-induction, with every pair of twin registers asserted
equal, was still in its first induction step after 10 minutes. Its ABC
engine folds assumptions into the property before any command of its
own, and its trace reader fails on the doubled outputs of phase
abstraction, so the checks call Yosys and ABC directly. In the first
models the two tiles started from independent values, and signal
correspondence merged few of their registers. The mutated tile now
starts from the original's values (``pair_state.py``), and the lemmas
give the correspondence the facts about the load spacing and the
mutated register that it cannot find alone. With them it merges every
register of the two tiles. The first correspondence uses ABC's default
conflict limit, because a limit of 30,000 from the start kept the fault
case of mutant 13 busy for over 26 minutes.

3. Result
---------

The last runs were made on the RTL of commit a488f99 with at most three
solver threads. ``make formal-mutants`` took 23.3 min and ``make
formal-mutants-fault`` 26.2 min. Mutant 105's output run needed the
second correspondence. The first left 4,568 latches, on which induction
of eight cycles was undecided, and the second left none::

    build/formal/tile105/outputs  : i/o = 8638/    4  lat =11270  and = 167206  lev =119
    (null)                        : i/o =17276/    1  lat = 4568  and = 124705  lev =115
    Networks are UNDECIDED.  Time =    40.46 sec
    build/formal/tile105/outputs.reduced: i/o =17276/    1  lat =    0  and =      0  lev =  0
    UNSATISFIABLE  Time =     0.03 sec

The table gives each run's verdict, and the time from the start of its
target to that verdict. The counterexample of fault 13 took the search
777 s to reach. Its lemmas hold, so the difference is at ``res_data``.

========================  ========  ===================================  ========
Target                    Run       Verdict                              Time
========================  ========  ===================================  ========
``formal-tile13``         Lemmas    Proved, no state left                3.5 min
\                         Outputs   Proved, no state left                6.2 min
``formal-tile105``        Lemmas    Proved by induction on 1035 latches  4.5 min
\                         Outputs   Proved, no state left after the      17.2 min
                                    second correspondence
``formal-tile13-fault``   Lemmas    Proved, no state left                3.1 min
\                         Outputs   Counterexample in cycle 18           23.4 min
``formal-tile105-fault``  Lemmas    Counterexample in cycle 1            2.9 min
\                         Outputs   Stopped when the lemmas failed       2.9 min
========================  ========  ===================================  ========

The mutations do act in the model. With the window lemmas replaced by
plain equality of the twin registers, in runs made once outside the
targets, the late found registers of mutant 13 differ in cycle 5 and the
taken registers of mutant 105 in cycle 0.

4. Not checked
--------------

The checks start from the state that a reset edge leaves, so the cycles
before the first reset are not covered. Shift mode (``scan_en`` at 1)
is not covered, and neither is the netlist. The load spacing that
mutant 13 needs is the feeder's assertion, which the bench checks in
every run but which is not proved. The clock gate is the project's
latch model, not the kit's cell model.
