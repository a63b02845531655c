# Self-test of the budget views (flow/lib/budgets.tcl), run by tclsh from
# make check-selftest: a two-pin view with known budgets gets the bounds that the
# budgets give, and a view or constraints that the writer or reader does not
# understand stop it. Prints BUDGET-VIEW PASS or FAIL lines; exits 1 on a FAIL.
# Usage: tclsh budget_view.tcl PROJECT_DIR WORK_DIR

lassign $argv project work
source [file join $project flow lib budgets.tcl]
file mkdir $work
set failures 0
proc fail { message } {
  puts "BUDGET-VIEW FAIL: $message"
  incr ::failures
}

proc view_values { name } {
  set source [open $name]
  set found [regexp -all -inline {values\("([^"]*)"\)} [read $source]]
  close $source
  set values {}
  foreach {all value} $found {
    lappend values $value
  }
  return $values
}

proc check_view { name wanted what } {
  set values [view_values $name]
  if { $values != $wanted } {
    fail "$what: values $values, not $wanted"
  } else {
    puts "BUDGET-VIEW PASS: $what"
  }
}

proc write_file { name text } {
  set sink [open $name w]
  puts -nonewline $sink $text
  close $sink
}

# Constraints: a 1000 ps clock, 30 ps setup and 10 ps hold uncertainty, a derate
# of 0.9 and 1.1, an input budget of 600 ps and an output budget of 700 ps
write_file $work/budgets.sdc {
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
set_timing_derate -early 0.9
set_timing_derate -late 1.1
set_timing_derate -cell_delay -late 1.2 [get_lib_cells */macro]
set_input_delay -clock clk -max 600 [get_ports din]
set_input_delay -clock clk -min 0 [get_ports din]
set_output_delay -clock clk -max 700 [get_ports dout]
set_output_delay -clock clk -min 0 [get_ports dout]
}
set budgets [read_budgets $work/budgets.sdc func]
if { [dict get $budgets derate] != {early 0.9 late 1.1} } {
  fail "derate read as [dict get $budgets derate], not early 0.9 late 1.1"
}

set view {library (part_slow) {
    pin("clk") {
      direction : input;
    }
    pin("din") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-50.00000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("40.00000");
        }
      }
    }
    pin("dout") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          values("200.00000,300.00000,900.00000");
        }
        rise_transition(template_1) {
          values("10.00000,20.00000,40.00000");
        }
      }
    }
}
}
write_file $work/part_slow.lib $view

# With a mean arrival of 100 ps, the slow view's output arc is at least
# (100 + 1000 - 30 - 700) / 1.1 = 336.36364 and the setup constraint at least
# 1000 - 30 - 100 - 600 = 270; the fast view's output arc is at most
# (100 + 10 - 0) / 0.9 = 122.22222 and the hold constraint at least 100 + 0 - 10 = 90.
set expected {
  max {part_budget_slow {270.00000 40.00000 336.36364,336.36364,900.00000 10.00000,20.00000,40.00000}}
  min {part_budget_fast {-50.00000 90.00000 122.22222,122.22222,122.22222 10.00000,20.00000,40.00000}}
}
foreach {side record} $expected {
  lassign $record name wanted
  write_budget_view $work/part_slow.lib $work/$name.lib $name $budgets 100.0 $side
  set source [open $work/$name.lib]
  set text [read $source]
  close $source
  set found [regexp -all -inline {values\("([^"]*)"\)} $text]
  set values {}
  foreach {all value} $found {
    lappend values $value
  }
  if { $values != $wanted } {
    fail "$side view has values $values, not $wanted"
  } elseif { ![string match "library ($name) \{*" $text] } {
    fail "$side view is not named $name"
  } else {
    puts "BUDGET-VIEW PASS: the $side view holds the budgets"
  }
}

# A fast view of the inputs alone keeps the output's own arc
write_budget_view $work/part_slow.lib $work/part_inputs_fast.lib part_inputs_fast $budgets 100.0 min -directions in
check_view $work/part_inputs_fast.lib \
  {-50.00000 90.00000 200.00000,300.00000,900.00000 10.00000,20.00000,40.00000} \
  "the inputs' min view holds the input budgets and keeps the output arc"

# An input whose hold the partition owns takes no margin of the top's: its hold
# constraint is the budget's 90 ps less the 20 ps credit
write_budget_view $work/part_slow.lib $work/part_owned_fast.lib part_owned_fast $budgets 100.0 min \
  -directions in -owned {din} -credit 20
check_view $work/part_owned_fast.lib \
  {-50.00000 70.00000 200.00000,300.00000,900.00000 10.00000,20.00000,40.00000} \
  "the owned input's hold constraint is its budget less the credit"
if { [catch { write_budget_view $work/part_slow.lib $work/bad_out.lib bad $budgets 100.0 min -margin 20 } message] } {
  puts "BUDGET-VIEW PASS: an unknown option stops the writer ($message)"
} else {
  fail "a view was written with an unknown option"
}

# Bad inputs: values over two lines, a number that is not one, constraints with a
# command that the reader does not know
foreach {case text} [list \
  "values over two lines" "values(\"1.0\", \\\n  \"2.0\");" \
  "a value that is not a number" {values("1.0,x");} \
] {
  write_file $work/bad.lib [string map [list {values("200.00000,300.00000,900.00000");} $text] $view]
  if { [catch { write_budget_view $work/bad.lib $work/bad_out.lib bad $budgets 100.0 max } message] } {
    puts "BUDGET-VIEW PASS: a view with $case stops the writer ($message)"
  } else {
    fail "a view with $case was written"
  }
}
write_file $work/bad.sdc "set_max_delay 100 -from \[get_ports din\]\n"
if { [catch { read_budgets $work/bad.sdc func } message] } {
  puts "BUDGET-VIEW PASS: constraints with set_max_delay stop the reader ($message)"
} else {
  fail "constraints with set_max_delay were read"
}

exit [expr { $failures > 0 }]
