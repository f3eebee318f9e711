// irbis_cfr level settings
package cfr_level_pkg;

  // Generators per lane and stage
  parameter int GENERATORS = 2;

  // ID register and metal revision (ID bits 7:4)
  parameter logic [31:0] BLOCK_ID = 32'h4346_5201;
  parameter logic [3:0] METAL_REVISION = 4'd1;

endpackage
