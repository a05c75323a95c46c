# tool binding of the ECO stage: eqcheck finds the changed points, gatesyn
# maps the changed logic onto the spares' masters

# $(call eco_points,work dir,top,clocks,released netlist,new netlist,libraries)
# writes work dir/points.tsv; eqcheck runs in the real folder of the work
# dir with its inputs one folder below
eco_points = python3 tools/eco_points.py $(1) $(2) $(3) $(4) $(5) $(1)/points.tsv $(6) > $(1)/points.log 2>&1 \
	|| { tail -3 $(1)/points.log; exit 1; }; tail -1 $(1)/points.log

# gatesyn maps only onto a library that holds a two-input NAND or NOR, which
# the spares lack, so NAND2x2 is offered too; the stage puts each one on an
# OAI22 or FA spare with the other inputs left on the tie net
ECO_MAP_NAND := NAND2x2_ASAP7_75t_R

# $(call eco_map,cone dir,cell libraries) maps cone dir/cone.v onto the
# masters in cone dir/masters.txt
eco_map = ECO_MAP_OUT=$(1) ECO_MAP_CONE=$(1)/cone.v ECO_MAP_MASTERS="$$(cat $(1)/masters.txt) $(ECO_MAP_NAND)" \
	SYNTH_LIBS='$(2)' SYNTH_THREADS=$(ECO_THREADS) $(SYNTHESIS_EXE) tools/eco_map.tcl > $(1)/map.log 2>&1 \
	|| { tail -5 $(1)/map.log; exit 1; }; grep -h 'FLOW-040' $(1)/map.log

# $(call eco_equiv,work dir,top,clocks,resets,resynthesized netlist,eco netlist,libraries)
# proves the ECO's netlist equal to the resynthesized one; only exit 0 passes
eco_equiv = python3 tools/eco_equiv.py $(1) $(2) $(3) $(4) $(5) $(6) $(7)
