# RELEASE 2.1
# Release 2.1 is release 2.0 with the core reset repaired and REVISION reading 0x0201. Its RTL is whole files in
# rtl_2_1/ and its bench is tb/release_2_1/trogon_psw_tb.sv with the other 2.0 bench files, all named by
# design_2_1.json. The 2.0 rules lay it out and check it, given R20_TAG=2_1, which points them at the 2.1
# design file and at folders of its own.
R21_MAKE = $(MAKE) --no-print-directory R20_TAG=2_1
R21_RESULTS := build/trogon_psw_2_1

.PHONY: release-2.1-layout release-2.1-views

release-2.1-layout:
	$(R21_MAKE) release-2.0-layout

release-2.1-views:
	$(R21_MAKE) release-2.0-views
