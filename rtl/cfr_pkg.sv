// irbis-cfr parameters
package cfr_pkg;

  // Generators per lane and stage (2 to 5)
  parameter int GENERATORS = 2;

  // Pipeline figures of the specification
  parameter int STAGE_LATENCY = 289;
  parameter int ALIGN_DELAY = 286;
  parameter int ALLOC_LATENCY = 22;

  // Units (lane and stage) and carriers
  parameter int UNITS = 4;
  parameter int CARRIERS = 8;
  parameter int ANTENNAS = 4;

endpackage
