# Equivalence of revision metal_fix with its doubly patched synthesis

# The reference is the synthesis of the RTL with both revisions' patches, and the candidate the revision's final
# netlist. Both carry the grade's bank netlist, and scan_en is held at 0, so that the chains do not count. The scan
# outputs are made internal nets of both copies, since the RTL ties them low and the chains drive them.
# In the final netlist's copy the spare cells that drive nothing are taken out, and the used spare flop is renamed to
# the synthesis's register of u_lockstep_compare.diverged, so that the two pair by name. That rename is made in the
# check's copy alone; the layout keeps the spare's name.
METAL_FIX_EQUIV := $(BUILD)/tl1_top_metal_fix/equiv
METAL_FIX_EQUIV_FINAL ?= $(BUILD)/tl1_top_metal_fix/final/final.v
METAL_FIX_EQUIV_SYNTH ?= $(BUILD)/tl1_top_metal_fix/synth/netlist.v
METAL_FIX_EQUIV_USED ?= $(BUILD)/tl1_top_metal_fix/map/spares_used.txt
METAL_FIX_EQUIV_BANK ?= $(BUILD)/tl1_bank_1050/final/final.v
METAL_FIX_EQUIV_REGISTER ?= u_lockstep_compare.diverged

.PHONY: tl1_top-metal-fix-equiv tl1_top-metal-fix-equiv-bad
tl1_top-metal-fix-equiv:
	@$(call require_inputs,$(METAL_FIX_EQUIV_FINAL) $(METAL_FIX_EQUIV_SYNTH) $(METAL_FIX_EQUIV_USED) $(METAL_FIX_EQUIV_BANK))
	start=$$(date +%s)
	work=$$(realpath -m $(METAL_FIX_EQUIV))
	rm -rf $$work
	mkdir -p $$work/inputs/reference $$work/inputs/final

	# Find the used spare flop and the register that it stands for
	flop=$$(awk '!/^#/ && NF >= 3 && $$2 ~ /^SDFH/ { print $$1 }' $(METAL_FIX_EQUIV_USED))
	register=$$(grep -oE '\\$(subst .,\.,$(METAL_FIX_EQUIV_REGISTER))(\$$\S*)?' $(METAL_FIX_EQUIV_SYNTH) | sort -u | sed 's/^\\//')
	if [ "$$(wc -w <<< "$$flop")" != 1 ] || [ "$$(wc -w <<< "$$register")" != 1 ]; then
	  echo "FAIL  inputs: $$(wc -w <<< "$$flop") used spare flops in $(METAL_FIX_EQUIV_USED) and $$(wc -w <<< "$$register")" \
	    "registers $(METAL_FIX_EQUIV_REGISTER) in $(METAL_FIX_EQUIV_SYNTH), expected one each"
	  exit 1
	fi
	echo "pairing the used spare flop $$flop with $$register, by a rename in the check's copy"

	python3 scripts/netlist_copy.py --netlist $(METAL_FIX_EQUIV_SYNTH) --top tl1_top --output $$work/inputs/reference/netlist1.v \
	  --internal scan_out
	cp $(METAL_FIX_EQUIV_BANK) $$work/inputs/reference/netlist2.v
	python3 scripts/netlist_copy.py --netlist $(METAL_FIX_EQUIV_FINAL) --top tl1_top --output $$work/inputs/final/netlist1.v \
	  --models $(CELL_MODELS) $(SRAM_MODELS) --spares '$(SCAN_SPARES)' --used $(METAL_FIX_EQUIV_USED) \
	  --rename "$$flop" "$$register" --internal scan_out
	cp $(METAL_FIX_EQUIV_BANK) $$work/inputs/final/netlist2.v
	$(call top_equiv_job,$$work)
	echo "equivalence check of revision metal_fix with its doubly patched synthesis, wall budget $(EQUIV_WALL) s"
	(cd $$work && $(EQUIV) --config job.yaml 2>&1 | tee equiv.log)
	echo "equivalence check of revision metal_fix took $$(( $$(date +%s) - start )) s"

# Show the check failing on two changed copies of the final netlist: its first NOR2 read as an AND2, and the used
# spare flop clocked from its tie net as before the stepping
tl1_top-metal-fix-equiv-bad: tl1_top-metal-fix-equiv
	@work=$$(realpath -m $(METAL_FIX_EQUIV))
	status=pass
	for case in gate clock; do
	  bad=$$work/bad_$$case
	  rm -rf $$bad
	  mkdir -p $$bad/inputs/final
	  cp -r $$work/inputs/reference $$bad/inputs/
	  cp $$work/inputs/final/netlist2.v $$bad/inputs/final/
	  if [ $$case = gate ]; then
	    echo "final netlist with its first NOR2 read as an AND2"
	    awk '!done && /^[ \t]*NOR2xp33_ASAP7_75t_[A-Z]+[ \t]/ { sub(/NOR2xp33_ASAP7_75t_[A-Z]+/, "AND2x2_ASAP7_75t_R"); done = 1; print "changed: " $$0 > "/dev/stderr" }
	      { print }' $$work/inputs/final/netlist1.v > $$bad/inputs/final/netlist1.v
	  else
	    echo "final netlist with the flop of $(METAL_FIX_EQUIV_REGISTER) clocked from its tie net"
	    register='$(METAL_FIX_EQUIV_REGISTER)' awk '$$1 ~ /^SDFH/ && index($$2, "\\" ENVIRON["register"]) == 1 { inside = 1 }
	      inside && /\.SE\(/ { match($$0, /\.SE\([^)]*\)/); tie = substr($$0, RSTART + 4, RLENGTH - 5) }
	      { lines[NR] = $$0 } inside && /\);/ { inside = 0; last = NR }
	      END {
	        for (n = 1; n <= NR; n++) {
	          line = lines[n]
	          if (n <= last && n > last - 5 && tie != "" && !done && sub(/\.CLK\([^)]*\)/, ".CLK(" tie ")", line)) {
	            done = 1
	            print "changed: " line > "/dev/stderr"
	          }
	          print line
	        }
	        if (!done) exit 1
	      }' $$work/inputs/final/netlist1.v > $$bad/inputs/final/netlist1.v
	  fi
	  $(call top_equiv_job,$$bad)
	  set +e
	  (cd $$bad && $(EQUIV) --config job.yaml > equiv.log 2>&1)
	  result=$$?
	  set -e
	  grep -h 'Verdict' $$bad/equiv.log || true
	  if [ $$result -ne 1 ]; then
	    echo "the check gave exit $$result on the $$case case, not 1"
	    status=FAIL
	  else
	    echo "the check found the $$case case's change"
	  fi
	done
	echo "$@: $$status"
	[ $$status = pass ]
