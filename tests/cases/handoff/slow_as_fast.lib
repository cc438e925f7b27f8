/* ============================================================
   slow_as_fast.lib
   FF view that holds the SS clock tree
   ============================================================ */

library (handoff_case_fast) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,ff);
  lu_table_template(tree_template) {
    variable_1 : input_net_transition;
    index_1("5,10,20,40");
  }
  cell ("handoff_case") {
    interface_timing : true;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 1.36;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(tree_template) {
          values("247.8,249.4,253.7,264.1");
        }
        cell_fall(tree_template) {
          values("150.1,152.0,156.3,166.0");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(tree_template) {
          values("317.3,318.8,323.1,333.5");
        }
        cell_fall(tree_template) {
          values("215.8,217.2,221.0,238.7");
        }
      }
    }
    pin("data_out") {
      direction : output;
      capacitance : 0.0;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(tree_template) {
          values("230.0,231.0,233.0,240.0");
        }
        cell_fall(tree_template) {
          values("228.0,229.0,231.0,238.0");
        }
      }
    }
  }
}
