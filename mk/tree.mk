# Adder-tree page for the top level, from the final database and its extraction

TREE_DOC := $(BUILD)/tree_report.rst

$(TREE_DOC): $(BUILD)/6_final.odb scripts/tree_report.tcl
	@mkdir -p $(FINAL_CHECKS)
	DOC_OUT=$@ ODB_IN=$(BUILD)/6_final.odb SPEF=$(BUILD)/7_2_eco.spef $(OPENROAD) scripts/tree_report.tcl 2>&1 \
	  | tee $(FINAL_CHECKS)/tree_doc.log
	test -s $@

tree-doc: $(TREE_DOC)

# The page must not come out of a tree that lacks its quad level.
tree-doc-bad:
	@mkdir -p $(FINAL_CHECKS) $(LOGS)
	rm -f $(FINAL_CHECKS)/bad_tree_report.rst
	! DOC_OUT=$(FINAL_CHECKS)/bad_tree_report.rst NETLIST=tests/cases/bad_tree_report.v TOP=bad_tree_report \
	  SDC=tests/cases/bad_tree_report.sdc $(OPENROAD) scripts/tree_report.tcl 2>&1 | tee $(LOGS)/tree_doc_bad.log
	grep -q "FAIL level quads" $(LOGS)/tree_doc_bad.log
	test ! -e $(FINAL_CHECKS)/bad_tree_report.rst
	@echo "tree_report rejected the tree without quads and wrote no page"

.PHONY: tree-doc tree-doc-bad
