library (xeng_top_slow_1p08V_125C) {
  cell ("xeng_top") {
    pin("clk") {
      direction : input;
      clock : true;
      timing() {
        related_pin : "clk";
        timing_type : min_pulse_width;
      }
    }
    pin("rst_n") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
      }
    }
    pin("in_valid") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
      }
    }
    bus("in_data") {
      bus_type : in_data;
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
      }
      pin("in_data[1]") {
        direction : input;
      }
      pin("in_data[0]") {
        direction : input;
      }
    }
    pin("in_ready") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
      }
    }
    pin("out_valid") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
      }
    }
    pin("out_ready") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
      }
    }
    pin("s_axi_aclk") {
      direction : input;
      clock : true;
      timing() {
        related_pin : "s_axi_aclk";
        timing_type : min_pulse_width;
      }
    }
    pin("s_axi_awvalid") {
      direction : input;
      timing() {
        related_pin : "s_axi_aclk";
        timing_type : setup_rising;
      }
    }
    pin("scan_en") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
      }
    }
    pin("test_mode") {
      direction : input;
    }
  }
}
