# prints a variable of the flow's platform file: make -f flow/asap7.mk -f tools/mutant_proofs/print.mk print-NAME
print-%:
	@echo $($*)
