// irbis-cfr parameters
package cfr_pkg;

  // Generators per lane and stage (2 to 5)
  parameter int GENERATORS = 2;

  // Metal revision, ID bits 7:4. A metal-only fix changes it by moving tie connections in the
  // register file, and the RTL follows with this value.
  parameter logic [3:0] METAL_REVISION = 4'd1;

  // Pipeline figures of the specification
  parameter int STAGE_LATENCY = 289;
  parameter int ALIGN_DELAY = 286;
  parameter int ALLOC_LATENCY = 22;

  // Units (lane and stage) and carriers
  parameter int UNITS = 4;
  parameter int CARRIERS = 8;
  parameter int ANTENNAS = 4;

endpackage
