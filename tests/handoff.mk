# SLICE PLACEMENT
# The hand-off script is run on the final block and on a flat test top. The top holds copies of the block
# whose instances are renamed under a prefix, so that their registers are seen as they are in a flat chip.
# None of the targets names a layout as a prerequisite, so a missing layout fails the check instead of
# starting the flow.
SLICES := build/slices_work
SLICE_BLOCK ?= $(RESULTS_DIR)/6_final
SLICE_LEFS = $(TECH_LEF) $(foreach vt,RVT LVT SLVT,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef) \
  $(MACRO_LEFS)
# prefix, origin of the outline in um, orientation
SLICE_TOP_COPIES := {u_psw_0/ 0 0 R0} {u_psw_1/ 315.36 0 MY} {u_psw_2/ 0 80.46 MX}
slice-placement-check slice-placement-check-fails: FLOW_THREADS = 4

.PHONY: slice-placement-check slice-placement-check-fails slice-placement-top

# $(1) settings, $(2) log. The script's column lines and verdict are shown, and its exit status is kept.
define slice_placement
	$(1) SLICE_LEFS="$(SLICE_LEFS)" $(call run_layout,scripts/slice_placement.tcl) > $(2) 2>&1 && status=0 || status=$$?; \
	grep -E '^(PASS|FAIL) slice|column [0-9]+ of|^geometry|^  ' $(2) || echo "FAIL slice placement: no result (log $(2))"; \
	[ $$status -eq 0 ] && grep -q '^PASS slice placement' $(2)
endef

# TEST TOP
# Cells, rows and placement blockages of each copy are mirrored and moved into the top's frame. Fill, nets
# and wires are left out, because the script reads only names and places, and the legalizer needs the room.
define flat_top_program
use strict;
use warnings;
my ($block_def, $copies, @lefs) = @ARGV;

my (%size, $name);
for my $lef (@lefs) {
  open my $in, '<', $lef or die "$lef: $!\n";
  while (<$in>) {
    $name = $1 if /^(?:MACRO|SITE)\s+(\S+)/;
    $size{$name} //= [$1, $2] if defined $name && /^\s+SIZE\s+([\d.]+)\s+BY\s+([\d.]+)/;
  }
}

my ($unit, $width, $height, $section, $row_height, @rows, @cells, @blockages) = (1000, 0, 0, '');
open my $in, '<', $block_def or die "$block_def: $!\n";
while (<$in>) {
  if (/^UNITS DISTANCE MICRONS (\d+)/) { $unit = $1 }
  elsif (/^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)/) { ($width, $height) = ($1, $2) }
  elsif (/^ROW \S+ (\S+) (\d+) (\d+) (\w+) DO (\d+) BY 1 STEP (\d+) 0/) {
    push @rows, [$1, $2, $3, $4, $5, $6];
    $row_height = $size{$1}[1] * $unit;
  }
  elsif (/^(COMPONENTS|BLOCKAGES) /) { $section = $1 }
  elsif (/^END (COMPONENTS|BLOCKAGES)/) { $section = '' }
  elsif ($section eq 'COMPONENTS' && /^\s+- (\S+) (\S+) .*\+ (PLACED|FIXED) \( (\d+) (\d+) \) (N|S|FN|FS) ;/) {
    next if $2 =~ /^(FILLER|DECAP)/;
    die "no size for $2\n" unless $size{$2};
    push @cells, [$1, $2, $3, $4, $5, $6, $size{$2}[0] * $unit, $size{$2}[1] * $unit];
  }
  elsif ($section eq 'COMPONENTS' && /^\s+- /) { die "unplaced or turned component: $_" }
  elsif ($section eq 'BLOCKAGES' && /^\s+- PLACEMENT (\+ SOFT )?RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)/) {
    push @blockages, [$1 // '', $2, $3, $4 - $2, $5 - $3];
  }
}
die "no cells or rows in $block_def\n" unless @cells && @rows && $width;

my %turn = (MY => {N => 'FN', FN => 'N', S => 'FS', FS => 'S'}, MX => {N => 'FS', FS => 'N', S => 'FN', FN => 'S'});
my ($top_width, $top_height, @top_rows, @top_cells, @top_blockages) = (0, 0);
while ($copies =~ /\{(\S*) ([\d.]+) ([\d.]+) (R0|MX|MY|R180)\}/g) {
  my ($prefix, $x0, $y0, $orient) = ($1, int($2 * $unit + 0.5), int($3 * $unit + 0.5), $4);
  my $flip_x = $orient eq 'MY' || $orient eq 'R180';
  my $flip_y = $orient eq 'MX' || $orient eq 'R180';
  my $place = sub {
    my ($x, $y, $w, $h) = @_;
    ($x0 + ($flip_x ? $width - $x - $w : $x), $y0 + ($flip_y ? $height - $y - $h : $y));
  };
  my $turn = sub {
    my $o = shift;
    $o = $turn{MY}{$o} if $flip_x;
    $o = $turn{MX}{$o} if $flip_y;
    $o;
  };
  for my $row (@rows) {
    my ($site, $x, $y, $o, $count, $step) = @$row;
    my ($rx, $ry) = $place->($x, $y, $count * $step, $row_height);
    $o = $flip_y ? ($o eq 'N' ? 'FS' : 'N') : $o;
    push @top_rows, sprintf("ROW %sROW_%d %s %d %d %s DO %d BY 1 STEP %d 0 ;\n", $prefix, scalar @top_rows,
      $site, $rx, $ry, $o, $count, $step);
  }
  for my $cell (@cells) {
    my ($cell_name, $master, $status, $x, $y, $o, $w, $h) = @$cell;
    my ($cx, $cy) = $place->($x, $y, $w, $h);
    push @top_cells, sprintf("    - %s%s %s + %s ( %d %d ) %s ;\n", $prefix, $cell_name, $master, $status, $cx, $cy,
      $turn->($o));
  }
  for my $blockage (@blockages) {
    my ($soft, $x, $y, $w, $h) = @$blockage;
    my ($bx, $by) = $place->($x, $y, $w, $h);
    push @top_blockages, sprintf("    - PLACEMENT %sRECT ( %d %d ) ( %d %d ) ;\n", $soft, $bx, $by, $bx + $w, $by + $h);
  }
  $top_width = $x0 + $width if $x0 + $width > $top_width;
  $top_height = $y0 + $height if $y0 + $height > $top_height;
}
die "no copies in '$copies'\n" unless @top_cells;

print "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN psw_flat_top ;\n",
  "UNITS DISTANCE MICRONS $unit ;\nDIEAREA ( 0 0 ) ( $top_width $top_height ) ;\n", @top_rows,
  "COMPONENTS ", scalar @top_cells, " ;\n", @top_cells, "END COMPONENTS\n",
  "BLOCKAGES ", scalar @top_blockages, " ;\n", @top_blockages, "END BLOCKAGES\nEND DESIGN\n";
endef

# The first lane 0 register of the mirrored copy u_psw_1 is then moved 70 um west, past the 62.64 um width
# of a lane column but still inside the copy.
slice-placement-top: export FLAT_TOP_PROGRAM = $(value flat_top_program)
slice-placement-top:
	@test -f $(SLICE_BLOCK).def || { echo "FAIL slice placement: no layout $(SLICE_BLOCK).def"; exit 1; }
	@mkdir -p $(SLICES)
	perl -e "$$FLAT_TOP_PROGRAM" $(SLICE_BLOCK).def '$(SLICE_TOP_COPIES)' $(SLICE_LEFS) > $(SLICES)/flat_top.def
	perl -pe 'if (!$$moved && /^\s*- u_psw_1\/g_lane\\\[0\\\]\S*\s+SDF/) {' \
	  -e 's/PLACED \( (\d+)/"PLACED ( " . ($$1 - 70000)/e; $$moved = 1 }' \
	  $(SLICES)/flat_top.def > $(SLICES)/flat_top_moved.def
	! cmp -s $(SLICES)/flat_top.def $(SLICES)/flat_top_moved.def

# CHECKS
# The block and the top are only checked. The moved top is placed by the script, written and checked again.
# Legalizing the moved register can shift a neighbour of it as well, so more than one may be placed.
slice-placement-check: slice-placement-top
	@test -f $(SLICE_BLOCK).odb || { echo "FAIL slice placement: no layout $(SLICE_BLOCK).odb"; exit 1; }
	@echo "block $(SLICE_BLOCK).odb"
	@$(call slice_placement,SLICE_DESIGN=$(SLICE_BLOCK).odb,$(SLICES)/block.log)
	@grep -q '^geometry agrees' $(SLICES)/block.log
	@echo "flat top, three copies"
	@$(call slice_placement,SLICE_DESIGN=$(SLICES)/flat_top.def SLICE_COPIES='$(SLICE_TOP_COPIES)',$(SLICES)/top.log)
	@echo "flat top with one register moved, placed"
	@$(call slice_placement,SLICE_DESIGN=$(SLICES)/flat_top_moved.def SLICE_COPIES='$(SLICE_TOP_COPIES)' \
	  SLICE_OUTPUT=$(SLICES)/flat_top_placed.def,$(SLICES)/top_placed.log)
	@grep -qE '^u_psw_1/ lane column 0 of 5.* [1-9][0-9]* placed, 0 outside' $(SLICES)/top_placed.log
	@echo "placed top, checked again"
	@$(call slice_placement,SLICE_DESIGN=$(SLICES)/flat_top_placed.def SLICE_COPIES='$(SLICE_TOP_COPIES)',\
	  $(SLICES)/top_placed_again.log)

# The check must fail on the moved register and on the mirrored copy declared unmirrored. On the block, a
# copy of the script whose core starts one site further east must differ from the flow's columns.
SHIFTED := $(SLICES)/shifted

slice-placement-check-fails: slice-placement-top
	@echo "flat top with one register moved"
	@if $(call slice_placement,SLICE_DESIGN=$(SLICES)/flat_top_moved.def SLICE_COPIES='$(SLICE_TOP_COPIES)',\
	  $(SLICES)/top_moved.log); then echo "passed on a bad input"; exit 1; fi
	@grep -q '^FAIL slice placement: 1 of ' $(SLICES)/top_moved.log
	@grep -q '^u_psw_1/ lane column 0 of 5.* 1 outside' $(SLICES)/top_moved.log
	@echo "flat top with u_psw_1 declared R0"
	@if $(call slice_placement,SLICE_DESIGN=$(SLICES)/flat_top.def \
	  SLICE_COPIES='$(subst MY,R0,$(SLICE_TOP_COPIES))',$(SLICES)/top_unmirrored.log); then \
	  echo "passed on a bad input"; exit 1; fi
	@grep -q '^FAIL slice placement' $(SLICES)/top_unmirrored.log
	@echo "block with the script's core shifted"
	@mkdir -p $(SHIFTED)/scripts
	@ln -sfn $(CURDIR)/flow $(SHIFTED)/flow
	@sed 's/^set slice_core {1.08 /set slice_core {1.134 /' scripts/slice_placement.tcl > $(SHIFTED)/scripts/slice_placement.tcl
	@! cmp -s scripts/slice_placement.tcl $(SHIFTED)/scripts/slice_placement.tcl
	@if SLICE_DESIGN=$(SLICE_BLOCK).odb $(call run_layout,$(SHIFTED)/scripts/slice_placement.tcl) \
	  > $(SLICES)/block_shifted.log 2>&1; then echo "passed on a bad input"; exit 1; fi
	@grep -m1 '^  geometry differs' $(SLICES)/block_shifted.log
	@grep '^FAIL slice' $(SLICES)/block_shifted.log
	@grep -q '^  geometry differs from flow/lane_columns.tcl: core' $(SLICES)/block_shifted.log
	@echo "the check failed on all three"
