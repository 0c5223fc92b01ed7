STIL 1.0;

// Scan data is written in shift order. The first character of a load is applied at scan_in on the
// first shift cycle and ends in the element next to scan_out, and the first character of an unload
// is strobed at scan_out before the first rising edge and shows the element next to scan_out.
// The shift runs for the longest chain, so a shorter chain's load fills the last cycles of the
// shift and its unload the first ones. Inversions along a chain are already in the data.

Header {
  Title "stil_small scan patterns, partition set";
  Source "tests/cases/stil_small_part_patterns.txt";
}

Signals {
  "clk_core" In;
  "tck" In;
  "rst_core_n" In;
  "data_in[0]" In;
  "data_in[1]" In;
  "data_in[2]" In;
  "data_out[0]" Out;
  "data_out[1]" Out;
  "scan_in[0]" In;
  "scan_in[1]" In;
  "scan_in[2]" In;
  "scan_in[3]" In;
  "scan_in[4]" In;
  "scan_out[0]" Out;
  "scan_out[1]" Out;
  "scan_out[2]" Out;
  "scan_out[3]" Out;
  "scan_out[4]" Out;
  "scan_en" In;
  "test_mode" In;
}

SignalGroups {
  "all_inputs" = '"clk_core" + "tck" + "rst_core_n" + "data_in[0]" + "data_in[1]" + "data_in[2]" +
    "scan_in[0]" + "scan_in[1]" + "scan_in[2]" + "scan_in[3]" + "scan_in[4]" + "scan_en" +
    "test_mode"';
  "all_outputs" = '"data_out[0]" + "data_out[1]" + "scan_out[0]" + "scan_out[1]" + "scan_out[2]" + "scan_out[3]" +
    "scan_out[4]"';
  "scan_ins" = '"scan_in[0]" + "scan_in[1]" + "scan_in[2]" + "scan_in[3]" + "scan_in[4]"';
  "scan_outs" = '"scan_out[0]" + "scan_out[1]" + "scan_out[2]" + "scan_out[3]" + "scan_out[4]"';
  "clocks" = '"clk_core" + "tck"';
  "data_inputs" = '"rst_core_n" + "data_in[0]" + "data_in[1]" + "data_in[2]" + "scan_in[0]" + "scan_in[1]" +
    "scan_in[2]" + "scan_in[3]" + "scan_in[4]" + "scan_en" + "test_mode"';
  "held_inputs" = '"rst_core_n" + "data_in[0]" + "data_in[1]" + "data_in[2]"';
}

ScanStructures {
  ScanChain "chain0" { ScanLength 3; ScanIn "scan_in[0]"; ScanOut "scan_out[0]"; ScanInversion 0; }
  ScanChain "chain1" { ScanLength 4; ScanIn "scan_in[1]"; ScanOut "scan_out[1]"; ScanInversion 0; }
  ScanChain "chain2" { ScanLength 3; ScanIn "scan_in[2]"; ScanOut "scan_out[2]"; ScanInversion 0; }
  ScanChain "chain3" { ScanLength 4; ScanIn "scan_in[3]"; ScanOut "scan_out[3]"; ScanInversion 0; }
  ScanChain "chain4" { ScanLength 2; ScanIn "scan_in[4]"; ScanOut "scan_out[4]"; ScanInversion 0; }
}

Timing {
  WaveformTable "shift" {
    Period '10ns';
    Waveforms {
      "data_inputs" { 01N { '1ns' D/U/N; } }
      "clocks" { 0 { '0ns' D; } P { '0ns' D; '5ns' U; } }
      "all_outputs" { LHX { '0ns' X; '4ns' L/H/X; } }
    }
  }
  WaveformTable "capture" {
    Period '40ns';
    Waveforms {
      "data_inputs" { 01N { '1ns' D/U/N; } }
      "clocks" { 0 { '0ns' D; } P { '0ns' D; '25ns' U; '35ns' D; } }
      "all_outputs" { LHX { '0ns' X; '20ns' L/H/X; } }
    }
  }
  WaveformTable "at_speed_clk_core" {
    Period '40ns';
    Waveforms {
      "data_inputs" { 01N { '1ns' D/U/N; } }
      "clk_core" { 0 { '0ns' D; } P { '0ns' D; '20ns' U; '20.3545ns' D; '20.709ns' U; '21.0635ns' D; } }
      "tck" { 0 { '0ns' D; } }
      "all_outputs" { X { '0ns' X; } }
    }
  }
}

PatternBurst "scan_burst" {
  PatList { "scan"; }
}

PatternExec {
  PatternBurst "scan_burst";
}

Procedures {
  "load_unload" {
    W "shift";
    C { "scan_en" = 1; "test_mode" = 1; "all_outputs" = XXXXXXX; }
    Shift {
      V {
        "scan_in[0]" = #;
        "scan_in[1]" = #;
        "scan_in[2]" = #;
        "scan_in[3]" = #;
        "scan_in[4]" = #;
        "scan_out[0]" = #;
        "scan_out[1]" = #;
        "scan_out[2]" = #;
        "scan_out[3]" = #;
        "scan_out[4]" = #;
        "clocks" = PP;
      }
    }
  }
  "capture_clk_core" {
    W "capture";
    C { "scan_en" = 0; "test_mode" = 1; "clk_core" = 0; "tck" = 0; "all_outputs" = XXXXXXX; "held_inputs" = 1000; }
    V { "clk_core" = P; }
  }
  "launch_capture_clk_core" {
    W "at_speed_clk_core";
    C { "scan_en" = 0; "test_mode" = 1; "clk_core" = 0; "tck" = 0; "all_outputs" = XXXXXXX; "held_inputs" = 1000; }
    V { "clk_core" = P; }
  }
}

MacroDefs {
  "test_setup" {
    W "shift";
    C { "all_outputs" = XXXXXXX; }
    V { "data_inputs" = 1 \r9 0 1; "clocks" = 00; }
  }
}

Pattern "scan" {
  W "shift";
  "setup": Macro "test_setup";
  "pattern 0": Call "load_unload" {
    "scan_in[0]" = 010;
    "scan_in[1]" = 0111;
    "scan_in[2]" = 010;
    "scan_in[3]" = 0111;
    "scan_in[4]" = 00;
    "scan_out[0]" = XXX;
    "scan_out[1]" = XXXX;
    "scan_out[2]" = XXX;
    "scan_out[3]" = XXXX;
    "scan_out[4]" = XX;
  }
  Call "launch_capture_clk_core";
  "pattern 1": Call "load_unload" {
    "scan_in[0]" = 110;
    "scan_in[1]" = 1000;
    "scan_in[2]" = 110;
    "scan_in[3]" = 1000;
    "scan_in[4]" = 00;
    "scan_out[0]" = HXH;
    "scan_out[1]" = LLHL;
    "scan_out[2]" = HXH;
    "scan_out[3]" = LLHL;
    "scan_out[4]" = XX;
  }
  Call "capture_clk_core";
  "end": Call "load_unload" {
    "scan_in[0]" = 000;
    "scan_in[1]" = 0000;
    "scan_in[2]" = 000;
    "scan_in[3]" = 0000;
    "scan_in[4]" = 00;
    "scan_out[0]" = LHH;
    "scan_out[1]" = XXLL;
    "scan_out[2]" = LHH;
    "scan_out[3]" = XXLL;
    "scan_out[4]" = XX;
  }
  V { "clocks" = 00; "all_outputs" = XXXXXXX; }
}
