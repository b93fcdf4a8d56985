/* A flop whose state is in a group that the script does not know */
library (cells_SL) {
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  cell (DFFHQNx1_ASAP7_75t_SL) {
    area : 0.2916;
    pin (CLK) {
      direction : input;
      clock : true;
    }
    flop (IQN, IQNN) {
      clocked_on : "CLK";
      next_state : "!D";
    }
  }
}
