/* Test input of flow/integration_tables.py: a model with the arcs that the tables read. */
library (damavand_ris_case) {
  cell ("damavand_ris") {
    pin("clk_core") {
      direction : input;
      timing() {
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("2.00000");
        }
        cell_fall(scalar) {
          values("1.90000");
        }
      }
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("4.00000");
        }
        cell_fall(scalar) {
          values("3.80000");
        }
      }
    }
    pin("fe_wdata[122]") {
      direction : input;
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-1.00000");
        }
        fall_constraint(scalar) {
          values("-1.20000");
        }
      }
    }
    pin("apb_paddr[10]") {
      direction : input;
      timing() {
        related_pin : "pclk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("1.10000");
        }
        fall_constraint(scalar) {
          values("1.20000");
        }
      }
    }
    pin("sch_cmd[21]") {
      direction : output;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00000,  0.02000");
          values("5.00000,5.20000");
        }
        rise_transition(template_1) {
          index_1("0.00000,  0.02000");
          values("0.10000,0.30000");
        }
        cell_fall(template_1) {
          index_1("0.00000,  0.02000");
          values("4.00000,4.10000");
        }
      }
    }
    pin("apb_prdata[27]") {
      direction : output;
      timing() {
        related_pin : "pclk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00000,  0.02000");
          values("2.00000,2.40000");
        }
        cell_fall(template_1) {
          index_1("0.00000,  0.02000");
          values("1.00000,1.00000");
        }
      }
    }
  }
}
