// irbis-cfr parameters
package cfr_pkg;

  // Generators per lane and stage (2 to 5), from the level's settings
  parameter int GENERATORS = cfr_level_pkg::GENERATORS;

  // ID register and metal revision, ID bits 7:4. A metal-only fix changes the revision by moving
  // tie connections in the register file, and the level's settings follow with its value.
  parameter logic [31:0] BLOCK_ID = cfr_level_pkg::BLOCK_ID;
  parameter logic [3:0] METAL_REVISION = cfr_level_pkg::METAL_REVISION;

  // Scan chains through each hardened stage
  parameter int STAGE_CHAINS = 3;

  // Pipeline figures of the specification
  parameter int STAGE_LATENCY = 289;
  parameter int ALIGN_DELAY = 286;
  parameter int ALLOC_LATENCY = 22;

  // Units (lane and stage) and carriers
  parameter int UNITS = 4;
  parameter int CARRIERS = 8;
  parameter int ANTENNAS = 4;

endpackage
