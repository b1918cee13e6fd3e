`define DRAW_STATE(seed, scope) $poppy_redraw(seed, scope);
